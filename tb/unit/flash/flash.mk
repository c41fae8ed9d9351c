FLASH_TB_BUILD := build/unit/flash
FLASH_TB_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
FLASH_RTL := $(sort $(wildcard rtl/uplink/flash_*.v)) rtl/sim/DP16KD.v
FLASH_TB := tb/unit/flash/flash_controller_tb.sv tb/unit/flash/flash_harness.sv tb/models/spi_flash.sv
FLASH_PLANTED := tests/cases/flash_planted.tsv

UNIT_TESTS += unit-flash-model unit-flash unit-flash-planted

.PHONY: unit-flash-model unit-flash unit-flash-planted

# the flash model against a master of the testbench, with each SPI rule broken once
unit-flash-model:
	mkdir -p $(FLASH_TB_BUILD)/model
	$(FLASH_TB_VERILATOR) --top-module spi_flash_tb -Mdir $(FLASH_TB_BUILD)/model/obj -o ../spi_flash_tb \
	    tb/unit/flash/spi_flash_tb.sv tb/models/spi_flash.sv > $(FLASH_TB_BUILD)/model/build.log 2>&1
	cd $(FLASH_TB_BUILD)/model && ./spi_flash_tb | tee run.log | grep -E '^(PASS|FAIL|[0-9]+ passed)'
	grep -q '^[1-9][0-9]* passed, 0 failed' $(FLASH_TB_BUILD)/model/run.log

# every command and error, key, reset and reboot rule against the flash model
unit-flash:
	mkdir -p $(FLASH_TB_BUILD)/controller
	$(FLASH_TB_VERILATOR) --top-module flash_controller_tb -Mdir $(FLASH_TB_BUILD)/controller/obj -o ../flash_tb \
	    $(FLASH_TB) $(FLASH_RTL) > $(FLASH_TB_BUILD)/controller/build.log 2>&1
	cd $(FLASH_TB_BUILD)/controller && { ./flash_tb > run.log 2>&1 || true; }
	grep -E '^(ERROR|PASS|FAIL|flash controller|[0-9]+ passed)' $(FLASH_TB_BUILD)/controller/run.log | head -200
	grep -q '^[1-9][0-9]* passed, 0 failed' $(FLASH_TB_BUILD)/controller/run.log

# Each row of the table edits a copy of the controller, and the test must
# fail on it with the case that the row names.
unit-flash-planted:
	rm -rf $(FLASH_TB_BUILD)/planted
	status=0; while IFS=$$'\t' read -r name file edit expected; do \
	    case "$$name" in ''|'#'*) continue ;; esac; \
	    directory=$(FLASH_TB_BUILD)/planted/$$name; mkdir -p $$directory/rtl; \
	    cp $(FLASH_RTL) $$directory/rtl/; \
	    sed "$$edit" $$file > $$directory/rtl/$$(basename $$file); \
	    if cmp -s $$file $$directory/rtl/$$(basename $$file); then \
	        echo "unit-flash-planted: $$name: edit does not apply"; status=1; continue; fi; \
	    if ! $(FLASH_TB_VERILATOR) --top-module flash_controller_tb -Mdir $$directory/obj -o ../flash_tb \
	        $(FLASH_TB) $$(ls $$directory/rtl/*.v) > $$directory/build.log 2>&1; then \
	        echo "unit-flash-planted: $$name: does not build"; status=1; continue; fi; \
	    (cd $$directory && { ./flash_tb > run.log 2>&1 || true; }); \
	    if grep -q '^[0-9]* passed, [1-9][0-9]* failed' $$directory/run.log && \
	       grep -q "^FAIL $$expected: " $$directory/run.log; then \
	        echo "unit-flash-planted: $$name: caught ($$(grep -m1 "^FAIL $$expected: " $$directory/run.log))"; \
	    else echo "unit-flash-planted: $$name: NOT caught by $$expected"; status=1; fi; \
	done < $(FLASH_PLANTED); exit $$status
