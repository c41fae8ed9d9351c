LINK_TB_BUILD := build/unit/link

UNIT_TESTS += unit-link unit-link-registers unit-link-flush unit-link-flush-planted

.PHONY: unit-link unit-link-registers unit-link-flush unit-link-flush-planted link-ooc

LINK_FLUSH_SOURCES := rtl/link/link_encoder.v rtl/link/link_transmitter.v rtl/sim/ODDRX2F.v rtl/sim/DP16KD.v \
    rtl/common/sync_bit.v

unit-link:
	mkdir -p $(LINK_TB_BUILD)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Itb/unit/link \
	    --top-module link_tb -Mdir $(LINK_TB_BUILD)/obj -o ../link_tb \
	    tb/unit/link/link_tb.sv rtl/link/link_buffer.v rtl/link/link_encoder.v rtl/link/link_transmitter.v \
	    rtl/sim/ODDRX2F.v rtl/sim/DP16KD.v rtl/common/sync_bit.v > $(LINK_TB_BUILD)/build.log 2>&1
	cd $(LINK_TB_BUILD) && ./link_tb | tee run.log | grep -v '^- ' && grep -q '^1 passed, 0 failed' run.log

unit-link-registers:
	mkdir -p $(LINK_TB_BUILD)/registers
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module link_registers_tb -Mdir $(LINK_TB_BUILD)/registers/obj -o ../link_registers_tb \
	    tb/unit/link/link_registers_tb.sv rtl/link/link_registers.v > $(LINK_TB_BUILD)/registers/build.log 2>&1
	cd $(LINK_TB_BUILD)/registers && ./link_registers_tb | tee run.log | grep -v '^- ' && grep -q '^1 passed, 0 failed' run.log

# a link given back in the first cycle after its flush, against the real transmitter
unit-link-flush:
	mkdir -p $(LINK_TB_BUILD)/flush
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module link_flush_tb -Mdir $(LINK_TB_BUILD)/flush/obj -o ../link_flush_tb \
	    tb/unit/link/link_flush_tb.sv rtl/link/link_buffer.v $(LINK_FLUSH_SOURCES) > $(LINK_TB_BUILD)/flush/build.log 2>&1
	cd $(LINK_TB_BUILD)/flush && ./link_flush_tb | tee run.log | grep -v '^- ' && grep -q '^1 passed, 0 failed' run.log

# The same case on a copy of the buffer whose ready flag ignores the two
# stages after a flush must report the frame begun for no word.
unit-link-flush-planted:
	mkdir -p $(LINK_TB_BUILD)/flush_planted
	sed 's/ && flush_stages == 2.b00//' rtl/link/link_buffer.v > $(LINK_TB_BUILD)/flush_planted/link_buffer.v
	if cmp -s rtl/link/link_buffer.v $(LINK_TB_BUILD)/flush_planted/link_buffer.v; then \
	    echo "unit-link-flush-planted: edit does not apply" >&2; exit 1; fi
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module link_flush_tb -Mdir $(LINK_TB_BUILD)/flush_planted/obj -o ../link_flush_tb \
	    tb/unit/link/link_flush_tb.sv $(LINK_TB_BUILD)/flush_planted/link_buffer.v $(LINK_FLUSH_SOURCES) \
	    > $(LINK_TB_BUILD)/flush_planted/build.log 2>&1
	cd $(LINK_TB_BUILD)/flush_planted && ./link_flush_tb > run.log
	grep -q '^0 passed, 1 failed' $(LINK_TB_BUILD)/flush_planted/run.log
	grep -q '^ERROR frame begun with no word waiting' $(LINK_TB_BUILD)/flush_planted/run.log
	@echo "unit-link-flush-planted: caught ($$(grep -c '^ERROR frame begun' $(LINK_TB_BUILD)/flush_planted/run.log) frames begun for no word)"

# One lane out of context at a third above its clocks, two seeds side by side. The serializer is
# deleted because nextpnr places an ODDRX2F only at a pad, so the edge clock has no timed path here
# and the nibble registers are the last ones timed.
LINK_OOC_SEEDS ?= 1 2
LINK_OOC_PLACER ?= heap
LINK_OOC_BUILD := build/ooc/link_lane
LINK_OOC_SOURCES := rtl/common/sync_bit.v rtl/link/link_buffer.v rtl/link/link_encoder.v \
    rtl/link/link_transmitter.v tb/unit/link/link_lane.v
LINK_OOC_REPORTS := $(foreach seed,$(LINK_OOC_SEEDS),$(LINK_OOC_BUILD)/$(LINK_OOC_PLACER)/seed$(seed)/report.json)

$(LINK_OOC_BUILD)/link_lane.json: $(LINK_OOC_SOURCES) tb/unit/link/link.mk
	mkdir -p $(LINK_OOC_BUILD)
	yosys -q -l $(LINK_OOC_BUILD)/synth.log -p "read_verilog $(LINK_OOC_SOURCES); \
	    synth_ecp5 -nowidelut -top link_lane; delete t:ODDRX2F; \
	    tee -o $(LINK_OOC_BUILD)/utilization.txt stat; write_json $@"
	printf '%s\n' 'FREQUENCY PORT "clock_packet" 120 MHZ;' 'FREQUENCY PORT "clock_link_word" 200 MHZ;' \
	    'FREQUENCY PORT "clock_link_edge" 400 MHZ;' > $(LINK_OOC_BUILD)/link_lane.lpf

$(LINK_OOC_BUILD)/$(LINK_OOC_PLACER)/seed%/report.json: $(LINK_OOC_BUILD)/link_lane.json
	mkdir -p $(dir $@)
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $< \
	    --lpf $(LINK_OOC_BUILD)/link_lane.lpf --lpf-allow-unconstrained --placer $(LINK_OOC_PLACER) \
	    --seed $* --report $@ --log $(dir $@)pnr.log --quiet

link-ooc: $(LINK_OOC_BUILD)/link_lane.json
	rm -f $(LINK_OOC_REPORTS)
	$(MAKE) --no-print-directory -j2 $(LINK_OOC_REPORTS) || echo "link-ooc: a seed did not finish"
	$(PYTHON) scripts/timing_report.py --clock clock_link_word --clock clock_packet $(LINK_OOC_REPORTS)
