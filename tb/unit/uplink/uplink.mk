UPLINK_BUILD := build/unit/uplink
UPLINK_RTL := $(sort $(wildcard rtl/common/*.v rtl/uplink/*.v rtl/management/*.v)) rtl/sim/ODDRX1F.v \
    rtl/sim/EHXPLLL.v rtl/sim/EHXPLLL_divider.v rtl/sim/DP16KD.v
UPLINK_CASES := tests/cases/uplink_transmitter.txt
TRACKING_CASES := tests/cases/tracking_runs.txt
TRACKING_RTL := $(wildcard rtl/uplink/tracking_*.v) rtl/common/sync_bit.v rtl/common/reset_sync.v \
    rtl/sim/EHXPLLL.v rtl/sim/EHXPLLL_divider.v rtl/sim/ODDRX1F.v

UNIT_TESTS += uplink-test tracking-test management-test

.PHONY: uplink-test tracking-test management-test

$(UPLINK_BUILD)/decoder_tb: tb/unit/uplink/symbol_decoder_tb.v tb/unit/uplink/encoder_8b10b.vh rtl/uplink/symbol_decoder.v
	mkdir -p $(UPLINK_BUILD)
	iverilog -g2005 -Itb/unit/uplink -o $@ tb/unit/uplink/symbol_decoder_tb.v rtl/uplink/symbol_decoder.v

$(UPLINK_BUILD)/uplink_tb: tb/unit/uplink/uplink_control_tb.v tb/unit/uplink/register_unit_model.v \
        tb/unit/uplink/encoder_8b10b.vh $(UPLINK_RTL)
	mkdir -p $(UPLINK_BUILD)
	iverilog -g2005 -Itb/unit/uplink -o $@ tb/unit/uplink/uplink_control_tb.v \
	    tb/unit/uplink/register_unit_model.v $(UPLINK_RTL)

$(UPLINK_BUILD)/management_tb: tb/unit/management/management_registers_tb.v $(UPLINK_RTL)
	mkdir -p $(UPLINK_BUILD)
	iverilog -g2005 -o $@ tb/unit/management/management_registers_tb.v \
	    $(wildcard rtl/management/*.v) rtl/common/sync_bit.v

# the transmitter runs go side by side, one log each
uplink-test: $(UPLINK_BUILD)/decoder_tb $(UPLINK_BUILD)/uplink_tb
	vvp -n $(UPLINK_BUILD)/decoder_tb > $(UPLINK_BUILD)/decoder.log
	grep -q '^PASS' $(UPLINK_BUILD)/decoder.log
	rm -f $(UPLINK_BUILD)/run_*.log
	grep -v '^#' $(UPLINK_CASES) | { run=0; while read -r settings; do \
	    run=$$((run + 1)); \
	    vvp -n $(UPLINK_BUILD)/uplink_tb $$settings > $(UPLINK_BUILD)/run_$$run.log 2>&1 & \
	done; wait; }
	status=0; for log in $(UPLINK_BUILD)/run_*.log; do \
	    grep -E '^(run|placement|PASS|FAIL)' $$log; grep -q '^PASS' $$log || status=1; \
	done; exit $$status

$(UPLINK_BUILD)/tracking_tb: tb/unit/uplink/tracking_tb.v tb/unit/uplink/encoder_8b10b.vh $(TRACKING_RTL)
	mkdir -p $(UPLINK_BUILD)
	iverilog -g2005 -Itb/unit/uplink -o $@ tb/unit/uplink/tracking_tb.v $(TRACKING_RTL)

$(UPLINK_BUILD)/tracking_tb_slew_planted: tb/unit/uplink/tracking_tb.v tb/unit/uplink/encoder_8b10b.vh $(TRACKING_RTL)
	mkdir -p $(UPLINK_BUILD)
	iverilog -g2005 -DSLEW_LIMIT_PLANTED -Itb/unit/uplink -o $@ tb/unit/uplink/tracking_tb.v $(TRACKING_RTL)

# The runs go side by side. A run with every phase step turned the wrong way must fail, and so must
# a fast walk through a slew limiter raised to 200 steps with no walk spacing.
tracking-test: $(UPLINK_BUILD)/tracking_tb $(UPLINK_BUILD)/tracking_tb_slew_planted
	rm -f $(UPLINK_BUILD)/tracking_*.log
	grep -v '^#' $(TRACKING_CASES) | { run=0; while read -r settings; do \
	    run=$$((run + 1)); \
	    vvp -n $(UPLINK_BUILD)/tracking_tb $$settings > $(UPLINK_BUILD)/tracking_$$run.log 2>&1 & \
	done; \
	vvp -n $(UPLINK_BUILD)/tracking_tb +ppm=200 +jitter=0.3 +invert_steps=1 > $(UPLINK_BUILD)/tracking_inverted.log 2>&1 & \
	vvp -n $(UPLINK_BUILD)/tracking_tb_slew_planted +ppm=-200 +jitter=0.3 +offset=3.3 +walk=64 +pll_start_seed=3 +seed=7 \
	    > $(UPLINK_BUILD)/tracking_slew_planted.log 2>&1 & \
	wait; }
	status=0; for log in $(UPLINK_BUILD)/tracking_[0-9]*.log; do \
	    grep -E '^(run|PASS|FAIL)' $$log; grep -q '^PASS' $$log || status=1; \
	done; \
	if grep -q '^PASS' $(UPLINK_BUILD)/tracking_inverted.log || ! grep -q '^FAIL' $(UPLINK_BUILD)/tracking_inverted.log; then \
	    echo "tracking-test: the run with inverted steps was not caught"; status=1; \
	else echo "tracking-test: the run with inverted steps failed as it must: $$(grep -m1 '^FAIL' $(UPLINK_BUILD)/tracking_inverted.log)"; fi; \
	slew_fail='^FAIL reference moved [0-9]* steps within 2,500 tracking cycles'; \
	if grep -q '^PASS' $(UPLINK_BUILD)/tracking_slew_planted.log || ! grep -q "$$slew_fail" $(UPLINK_BUILD)/tracking_slew_planted.log; then \
	    echo "tracking-test: the run with the slew limit raised was not caught"; status=1; \
	else echo "tracking-test: the run with the slew limit raised failed as it must: $$(grep -m1 "$$slew_fail" $(UPLINK_BUILD)/tracking_slew_planted.log)"; fi; \
	exit $$status

management-test: $(UPLINK_BUILD)/management_tb
	vvp -n $(UPLINK_BUILD)/management_tb > $(UPLINK_BUILD)/management.log
	grep -E '^(PASS|FAIL)' $(UPLINK_BUILD)/management.log
	grep -q '^PASS' $(UPLINK_BUILD)/management.log

UNIT_TESTS += unit-exposure-records unit-exposure-records-planted

.PHONY: unit-exposure-records unit-exposure-records-planted

EXPOSURE_RECORDS_RTL := rtl/uplink/exposure_records.v rtl/uplink/record_ring.v rtl/common/register_crossing.v \
    rtl/common/sync_bit.v
EXPOSURE_RECORDS_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module exposure_records_tb

# pairing limits, ring contents and torn reads, each reset of the record path, at drifting clocks
unit-exposure-records:
	mkdir -p $(UPLINK_BUILD)/exposure_records
	$(EXPOSURE_RECORDS_VERILATOR) -Mdir $(UPLINK_BUILD)/exposure_records/obj -o ../exposure_records_tb \
	    tb/unit/uplink/exposure_records_tb.sv $(EXPOSURE_RECORDS_RTL) > $(UPLINK_BUILD)/exposure_records/build.log 2>&1
	cd $(UPLINK_BUILD)/exposure_records && ./exposure_records_tb | tee run.log | grep -v '^- ' && \
	    grep -q '^[1-9][0-9]* passed, 0 failed' run.log

# The same test on a copy whose window ends one cycle early must refuse the pairing at age W + R.
unit-exposure-records-planted:
	mkdir -p $(UPLINK_BUILD)/exposure_records_planted
	sed 's/elapsed\[slot\]\[30:0\] > {7.d0, readout_window}/elapsed[slot][30:0] >= {7'"'"'d0, readout_window}/' \
	    rtl/uplink/exposure_records.v > $(UPLINK_BUILD)/exposure_records_planted/exposure_records.v
	if cmp -s rtl/uplink/exposure_records.v $(UPLINK_BUILD)/exposure_records_planted/exposure_records.v; then \
	    echo "unit-exposure-records-planted: edit does not apply" >&2; exit 1; fi
	$(EXPOSURE_RECORDS_VERILATOR) -Mdir $(UPLINK_BUILD)/exposure_records_planted/obj -o ../exposure_records_tb \
	    tb/unit/uplink/exposure_records_tb.sv $(UPLINK_BUILD)/exposure_records_planted/exposure_records.v \
	    $(filter-out rtl/uplink/exposure_records.v,$(EXPOSURE_RECORDS_RTL)) \
	    > $(UPLINK_BUILD)/exposure_records_planted/build.log 2>&1
	cd $(UPLINK_BUILD)/exposure_records_planted && { ./exposure_records_tb > run.log 2>&1 || true; }
	grep -q '^[0-9]* passed, [1-9][0-9]* failed' $(UPLINK_BUILD)/exposure_records_planted/run.log
	grep -q '^ERROR age .* with W .*: frame .* flagged none' $(UPLINK_BUILD)/exposure_records_planted/run.log
	@echo "unit-exposure-records-planted: caught ($$(grep -m1 '^ERROR age' $(UPLINK_BUILD)/exposure_records_planted/run.log))"
