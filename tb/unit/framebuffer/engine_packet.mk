ENGINE_PACKET_BUILD := build/unit/engine_packet

UNIT_TESTS += unit-engine-packet

.PHONY: unit-engine-packet

$(ENGINE_PACKET_BUILD)/engine_packet_tb: tb/unit/framebuffer/engine_packet_tb.v tb/unit/framebuffer/sram_device.v \
                                         tb/unit/framebuffer/engine_packet.mk $(sort $(wildcard rtl/framebuffer/*.v rtl/region/*.v))
	mkdir -p $(ENGINE_PACKET_BUILD)
	rm -rf $(ENGINE_PACKET_BUILD)/obj
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module engine_packet_tb -Mdir $(ENGINE_PACKET_BUILD)/obj -o ../engine_packet_tb \
	    tb/unit/framebuffer/engine_packet_tb.v tb/unit/framebuffer/sram_device.v \
	    $(FRAMEBUFFER_SOURCES) > $(ENGINE_PACKET_BUILD)/build.log 2>&1 || { tail -20 $(ENGINE_PACKET_BUILD)/build.log; exit 1; }

# The run passes only on its closing PASS line, and each planted fault must end
# in a FAIL line with the message given.
unit-engine-packet: $(ENGINE_PACKET_BUILD)/engine_packet_tb
	cd $(ENGINE_PACKET_BUILD) && ./engine_packet_tb > run.log 2>&1 || true
	grep -v '^- ' $(ENGINE_PACKET_BUILD)/run.log
	grep -qx PASS $(ENGINE_PACKET_BUILD)/run.log
	for fault in 1:'second packet of a line starts late' 2:'payload byte differs' 3:'payload byte differs' \
	                 4:'no word in a cycle with ready held high' 5:'line from a full bank starts late'; do \
	    number=$${fault%%:*}; expect=$${fault#*:}; \
	    (cd $(ENGINE_PACKET_BUILD) && ./engine_packet_tb +fault=$$number > fault_$$number.log 2>&1 || true); \
	    if grep -qx PASS $(ENGINE_PACKET_BUILD)/fault_$$number.log || \
	       ! grep -q "$$expect" $(ENGINE_PACKET_BUILD)/fault_$$number.log; then \
	        echo "unit-engine-packet: planted fault $$number not caught" >&2; exit 1; fi; \
	    echo "unit-engine-packet: planted fault $$number caught ($$(grep -m1 -o "$$expect" $(ENGINE_PACKET_BUILD)/fault_$$number.log))"; \
	done
