SENSOR_TB_BUILD := build/unit/sensor
SENSOR_TB_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

UNIT_TESTS += unit-sensor unit-pixel

.PHONY: unit-sensor unit-pixel

# serial lanes with skew, drift and jitter, trained from reset
unit-sensor:
	mkdir -p $(SENSOR_TB_BUILD)/receiver
	$(SENSOR_TB_VERILATOR) --top-module sensor_receiver_tb -Mdir $(SENSOR_TB_BUILD)/receiver/obj -o ../receiver_tb \
	    tb/unit/sensor/sensor_receiver_tb.v rtl/sim/IDDRX2F.v rtl/sim/DELAYF.v rtl/sim/DP16KD.v $(wildcard rtl/common/*.v) \
	    $(wildcard rtl/sensor/*.v) > $(SENSOR_TB_BUILD)/receiver/build.log 2>&1
	(cd $(SENSOR_TB_BUILD)/receiver && ./receiver_tb > run.log 2>&1) || true; grep -v '^- ' $(SENSOR_TB_BUILD)/receiver/run.log | tail -n 2
	test "$$(grep -v '^- ' $(SENSOR_TB_BUILD)/receiver/run.log | tail -n 1 | grep -c '^PASS$$')" = 1

# the correction rule against the testbench's own computation
unit-pixel:
	mkdir -p $(SENSOR_TB_BUILD)/pixel
	$(SENSOR_TB_VERILATOR) --top-module pixel_correction_tb -Mdir $(SENSOR_TB_BUILD)/pixel/obj -o ../pixel_tb \
	    tb/unit/pixel/pixel_correction_tb.v $(wildcard rtl/pixel/*.v) > $(SENSOR_TB_BUILD)/pixel/build.log 2>&1
	(cd $(SENSOR_TB_BUILD)/pixel && ./pixel_tb > run.log 2>&1) || true; grep -v '^- ' $(SENSOR_TB_BUILD)/pixel/run.log | tail -n 2
	test "$$(grep -v '^- ' $(SENSOR_TB_BUILD)/pixel/run.log | tail -n 1 | grep -c '^PASS$$')" = 1

# Training from every way in while the sensor streams lines of one flat pixel word, random words or
# none, one run a case and the runs side by side. A flat word that is a turn of the training word
# looks like training words inside its lines.
SENSOR_LINE_RATE_CASES := 3A6 34D 29B 137 26E 0DD 1BA 374 2E9 1D3 200 random idle
SENSOR_CASE_JOBS ?= 13

UNIT_TESTS += unit-sensor-line-rate unit-pixel-line0 unit-pixel-line0-repeats

.PHONY: unit-sensor-line-rate unit-pixel-line0 unit-pixel-line0-repeats

unit-sensor-line-rate:
	mkdir -p $(SENSOR_TB_BUILD)/line_rate
	$(SENSOR_TB_VERILATOR) --top-module sensor_receiver_tb -Mdir $(SENSOR_TB_BUILD)/line_rate/obj -o ../receiver_tb \
	    tb/unit/sensor/sensor_receiver_tb.v rtl/sim/IDDRX2F.v rtl/sim/DELAYF.v rtl/sim/DP16KD.v $(wildcard rtl/common/*.v) \
	    $(wildcard rtl/sensor/*.v) > $(SENSOR_TB_BUILD)/line_rate/build.log 2>&1
	printf '%s\n' $(SENSOR_LINE_RATE_CASES) | xargs -P $(SENSOR_CASE_JOBS) -I{} \
	    sh -c 'cd $(SENSOR_TB_BUILD)/line_rate && ./receiver_tb +line_rate={} > {}.log 2>&1; true'
	status=0; for case in $(SENSOR_LINE_RATE_CASES); do \
	    grep -v '^- ' $(SENSOR_TB_BUILD)/line_rate/$$case.log | tail -n 2 | head -n 1; \
	    test "$$(grep -v '^- ' $(SENSOR_TB_BUILD)/line_rate/$$case.log | tail -n 1)" = PASS || status=1; \
	done; exit $$status

# table writes against line 0 of the next frame, one run a case; case e repeats more entries
# than line 0 is stated to take, so it runs as a target of its own
PIXEL_LINE0_CASES := a b c d f g
PIXEL_LINE0_REPEAT_CASES := e

define pixel_line0_cases
	mkdir -p $(SENSOR_TB_BUILD)/$(1)
	$(SENSOR_TB_VERILATOR) --top-module pixel_correction_tb -Mdir $(SENSOR_TB_BUILD)/$(1)/obj -o ../pixel_tb \
	    tb/unit/pixel/pixel_correction_tb.v $(wildcard rtl/pixel/*.v) > $(SENSOR_TB_BUILD)/$(1)/build.log 2>&1
	status=0; for case in $(2); do \
	    (cd $(SENSOR_TB_BUILD)/$(1) && ./pixel_tb +line0=$$case > $$case.log 2>&1) || true; \
	    grep -v '^- ' $(SENSOR_TB_BUILD)/$(1)/$$case.log | tail -n 2 | head -n 1; \
	    test "$$(grep -v '^- ' $(SENSOR_TB_BUILD)/$(1)/$$case.log | tail -n 1)" = PASS || status=1; \
	done; exit $$status
endef

unit-pixel-line0:
	$(call pixel_line0_cases,pixel_line0,$(PIXEL_LINE0_CASES))

unit-pixel-line0-repeats:
	$(call pixel_line0_cases,pixel_line0_repeats,$(PIXEL_LINE0_REPEAT_CASES))
