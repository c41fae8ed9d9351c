.PHONY: xcheck

XCHECK_BUILD := build/xcheck
XCHECK_RTL := $(shell find rtl -name '*.v' -not -path 'rtl/sim/*' -not -path 'rtl/include/*' | sort)
XCHECK_MODELS := $(sort $(wildcard rtl/sim/*.v))

# outputs that the injected run forces unknown, each of which must be reported
XCHECK_INJECTED := flash_clock flash_cs_n i2c_sda_enable reboot_n sram_b_we_n

xcheck:
	rm -rf $(XCHECK_BUILD)
	mkdir -p $(XCHECK_BUILD)
	@if [ ! -f rtl/top/camera_top.v ]; then echo "xcheck: rtl/top/camera_top.v is not in the tree"; echo "0 passed, 1 failed"; exit 1; fi
	@passed=0; failed=0; \
	for run in design injected; do \
	    defines=""; expect=PASS; \
	    if [ $$run = injected ]; then defines="-DINJECT_UNKNOWN"; expect=FAIL; fi; \
	    if ! iverilog -g2012 -Wno-timescale -Irtl/include $$defines -o $(XCHECK_BUILD)/$$run.vvp -s xcheck_tb \
	            tb/xcheck/xcheck_tb.v $(XCHECK_RTL) $(XCHECK_MODELS) > $(XCHECK_BUILD)/$$run.compile.log 2>&1; then \
	        echo "xcheck $$run: camera_top does not elaborate, see $(XCHECK_BUILD)/$$run.compile.log"; \
	        grep -m5 -i error $(XCHECK_BUILD)/$$run.compile.log || true; failed=$$((failed + 1)); continue; fi; \
	    timeout 1200 vvp -n $(XCHECK_BUILD)/$$run.vvp -none > $(XCHECK_BUILD)/$$run.log 2>&1 || true; \
	    verdict=$$(grep -x -E 'PASS|FAIL' $(XCHECK_BUILD)/$$run.log | tail -n 1 || true); \
	    echo "=== xcheck $$run (expect $$expect, got $${verdict:-no verdict})"; \
	    sed -n '/^output /,/outputs failed/p' $(XCHECK_BUILD)/$$run.log; \
	    caught=$$(awk '/UNKNOWN after settling/ {print $$1}' $(XCHECK_BUILD)/$$run.log | sort | xargs); \
	    if [ $$run = injected ] && [ "$$caught" != "$(XCHECK_INJECTED)" ]; then \
	        echo "xcheck injected: reported unknown: $${caught:-none}, forced: $(XCHECK_INJECTED)"; verdict=MISMATCH; fi; \
	    if [ "$$verdict" = "$$expect" ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

UNIT_TESTS += xcheck
