SENSOR_TB_BUILD := build/unit/sensor
SENSOR_TB_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

UNIT_TESTS += unit-sensor unit-pixel

.PHONY: unit-sensor unit-pixel

# serial lanes with skew, drift and jitter, trained from reset
unit-sensor:
	mkdir -p $(SENSOR_TB_BUILD)/receiver
	$(SENSOR_TB_VERILATOR) --top-module sensor_receiver_tb -Mdir $(SENSOR_TB_BUILD)/receiver/obj -o ../receiver_tb \
	    tb/unit/sensor/sensor_receiver_tb.v rtl/sim/IDDRX2F.v rtl/sim/DELAYF.v $(wildcard rtl/common/*.v) \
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
