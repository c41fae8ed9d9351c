HOST_BUILD := build/host
FLASH_PRIMARY ?= $(BUILD)/pack/$(TOP).bit
FLASH_GOLDEN ?= $(FLASH_PRIMARY)

UNIT_TESTS += host-test flash-layout-selftest

.PHONY: host-test flash-layout-selftest flash-image update-time

# host module against the flash window model, then a copy that programs the first page with the
# others, which the power-loss test must fail
host-test:
	rm -rf $(HOST_BUILD)/images $(HOST_BUILD)/planted
	mkdir -p $(HOST_BUILD)/planted
	$(PYTHON) host/make_config_bits.py $(HOST_BUILD)/config_bits.py
	diff host/config_bits.py $(HOST_BUILD)/config_bits.py
	HOST_BUILD=$(abspath $(HOST_BUILD)) $(PYTHON) host/tests/images.py
	HOST_BUILD=$(abspath $(HOST_BUILD)) $(PYTHON) -m unittest discover -s host/tests -t host/tests -v
	cp host/*.py $(HOST_BUILD)/planted
	sed -i 's/body = range(1, self.page_count)/body = range(0, self.page_count)/' $(HOST_BUILD)/planted/camera_update.py
	if cmp -s host/camera_update.py $(HOST_BUILD)/planted/camera_update.py; then \
	    echo "host-test: the planted sequence did not change the file" >&2; exit 1; fi
	if HOST_SOURCE=$(abspath $(HOST_BUILD))/planted HOST_BUILD=$(abspath $(HOST_BUILD)) \
	        $(PYTHON) -m unittest discover -s host/tests -t host/tests -p test_power_loss.py \
	        > $(HOST_BUILD)/planted/run.log 2>&1; then \
	    echo "host-test: the power-loss test passed the planted sequence" >&2; exit 1; fi
	grep -m3 '^FAIL: step' $(HOST_BUILD)/planted/run.log
	grep -q 'preamble at address 0 but neither the whole new nor the whole old image' $(HOST_BUILD)/planted/run.log
	@echo "host-test: the planted sequence that programs the first page early is caught"

# layout check on the right layout, on ecpmulti's own and on planted wrong ones, and the jump
# command against ecpmulti's
flash-layout-selftest:
	$(PYTHON) host/flash_layout.py --self-test $(HOST_BUILD)/layout

# production flash image: primary at 0, golden image at the golden base, jump command at the top
flash-image: $(FLASH_PRIMARY)
	mkdir -p $(BUILD)/flash
	$(PYTHON) host/flash_layout.py --assemble --primary $(FLASH_PRIMARY) --golden $(FLASH_GOLDEN) \
	    $(BUILD)/flash/camera_flash.bin

# whole-image update on the flash controller and the flash model, driven by the host module
UPDATE_TB := $(HOST_BUILD)/update_tb/obj/flash_update_tb
UPDATE_TB_SOURCES := tb/host/flash_update_tb.sv tb/models/spi_flash.sv rtl/uplink/flash_controller.v \
                     rtl/uplink/flash_spi.v rtl/sim/DP16KD.v

$(UPDATE_TB): $(UPDATE_TB_SOURCES)
	mkdir -p $(HOST_BUILD)/update_tb
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --top-module flash_update_tb -Mdir $(HOST_BUILD)/update_tb/obj -o flash_update_tb -j 4 \
	    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" $(UPDATE_TB_SOURCES)

# typical flash times against 60 s, and the maximum times beside them, side by side
update-time: $(UPDATE_TB) $(FLASH_PRIMARY)
	rm -rf $(HOST_BUILD)/update_time
	mkdir -p $(HOST_BUILD)/update_time
	$(PYTHON) host/update_time.py --testbench $(UPDATE_TB) --timing maximum --work $(HOST_BUILD)/update_time \
	    $(FLASH_PRIMARY) > $(HOST_BUILD)/update_time/maximum.log 2>&1 & maximum=$$!; \
	typical=0; $(PYTHON) host/update_time.py --testbench $(UPDATE_TB) --timing typical --limit 60 \
	    --work $(HOST_BUILD)/update_time $(FLASH_PRIMARY) > $(HOST_BUILD)/update_time/typical.log 2>&1 || typical=$$?; \
	status=0; wait $$maximum || status=$$?; \
	grep -h -E 'flash times|^FAIL|flash_update_tb:' $(HOST_BUILD)/update_time/typical.log \
	    $(HOST_BUILD)/update_time/maximum.log; \
	test $$typical -eq 0 -a $$status -eq 0
