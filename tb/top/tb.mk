TB_BUILD := build/tb
TB_JOBS ?= $(shell nproc)
TB_LINK_CASES := $(sort $(patsubst tests/cases/tb_%.txt,%,$(wildcard tests/cases/tb_link_*.txt)))
TB_TRIGGER_CASES := $(sort $(patsubst tests/cases/tb_%.txt,%,$(wildcard tests/cases/tb_trigger_*.txt)))
TB_RESTART_CASES := $(filter trigger_restart_%,$(TB_TRIGGER_CASES))
TB_TRAILER_CASES := $(sort $(patsubst tests/cases/tb_%.txt,%,$(wildcard tests/cases/tb_trailer_*.txt \
    tests/cases/tb_decimation_*.txt)))
TB_FLASH_CASES := $(sort $(patsubst tests/cases/tb_%.txt,%,$(wildcard tests/cases/tb_flash_*.txt)))
TB_CASES := smoke $(TB_FLASH_CASES) regions corrections resets sram_b area_cap stalls errors sensor_clock_stop \
    flush_regions pixel_overflow \
    correction_enable defect_table region_skip defect_after_ack defect_count_after_ack defect_line_one_after_ack \
    stream_retrain stream_restart stream_flat_1 stream_flat_2 stream_flat_3 sync_pixels_locked sync_pixels_training \
    sync_pairs_across_lines sensor_disable_early_line pixel_reset_lines missing_frame_end \
    $(TB_LINK_CASES) \
    $(filter-out $(TB_RESTART_CASES),$(TB_TRIGGER_CASES)) $(TB_TRAILER_CASES)
TB_FULL_CASES := full_one_region full_eight_regions full_link_down full_sram_worst full_link_worst full_cord0_cut \
                 full_slow_sensor full_trailer_regions full_trailer_link_worst
TB_RTL := $(sort $(foreach unit,common top sensor pixel framebuffer region packet link uplink management sim,\
              $(wildcard rtl/$(unit)/*.v)))
TB_SOURCES := tb/top/tb_top.sv tb/top/tb_sram.sv tb/models/spi_flash.sv
TB_MODELS := ref/camera_reference.cpp tb/models/grabber.cpp tb/models/sensor_encoder.cpp tb/models/uplink_encoder.cpp \
    tb/models/sensor_sampling.cpp
TB_CPP := tb/top/tb_main.cpp tb/top/scenario.cpp $(TB_MODELS)
TB_HEADERS := ref/camera_reference.h $(TB_MODELS:.cpp=.h)
TB_VERILATOR := verilator --timing --cc --exe --build -j $(TB_JOBS) -O3 --timescale 1ns/1ps \
    --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style --top-module tb_top \
    -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/ref -I$(CURDIR)/tb/models"

TOP_TEST := tb-short

# Cases run side by side in tb-short, one a core, the longest first. With all of them at once
# the longest shared the cores with every other case and with the release's place and route,
# and one took over its 900 s guard.
TB_RUNS ?= $(shell nproc)
TB_LONG_CASES := flash_update defect_line_one_after_ack stream_flat_1 stream_flat_2 stream_flat_3 \
    sync_pixels_training sync_pairs_across_lines sensor_disable_early_line stream_retrain stream_restart \
    link_choice_bypass
TB_ORDERED_CASES := $(filter $(TB_LONG_CASES),$(TB_CASES)) $(filter-out $(TB_LONG_CASES),$(TB_CASES))

.PHONY: tb-build tb-short tb-full tb-coverage tb-selftest tb-netlist-smoke tb-netlist-selftest tb-trigger tb-trigger-restarts \
    tb-trigger-phases \
    $(addprefix tb-,$(sort $(TB_CASES) $(TB_TRIGGER_CASES)))

$(TB_BUILD)/short/tb_top: $(TB_SOURCES) $(TB_CPP) $(TB_HEADERS) $(TB_RTL) tb/top/tb.mk
	mkdir -p $(TB_BUILD)/short
	$(TB_VERILATOR) -Mdir $(TB_BUILD)/short/obj -o ../tb_top $(TB_SOURCES) $(TB_RTL) $(TB_CPP) \
	    > $(TB_BUILD)/short/build.log 2>&1 || { tail -40 $(TB_BUILD)/short/build.log; exit 1; }

$(TB_BUILD)/coverage/tb_top: $(TB_SOURCES) $(TB_CPP) $(TB_HEADERS) $(TB_RTL) tb/top/tb.mk
	mkdir -p $(TB_BUILD)/coverage
	$(TB_VERILATOR) --coverage-line -Mdir $(TB_BUILD)/coverage/obj -o ../tb_top $(TB_SOURCES) $(TB_RTL) $(TB_CPP) \
	    > $(TB_BUILD)/coverage/build.log 2>&1 || { tail -40 $(TB_BUILD)/coverage/build.log; exit 1; }

# The netlist keeps only the top-level names, so the probes inside the design are left out. Its
# evaluation functions are split and compiled with little optimization, because one function of the
# whole netlist takes over an hour to compile at the usual level.
ifeq ($(NETLIST),)
tb-netlist-smoke tb-netlist-selftest:
	@echo "$@: no netlist rule in the tree (tb/netlist/netlist.mk)" >&2; exit 1
else
TB_NETLIST_VERILATOR := $(TB_VERILATOR) -DNETLIST --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0"

# the SRAM DQ pins are read at their pad cells, which the probe file names
$(NETLIST_BUILD)/sram_pad_probes.svh: $(NETLIST) tb/netlist/pad_probes.py
	python3 tb/netlist/pad_probes.py --netlist $(NETLIST) --output $@

$(TB_BUILD)/netlist/tb_top: $(TB_SOURCES) $(TB_CPP) $(TB_HEADERS) $(NETLIST) $(NETLIST_BUILD)/models.f \
        $(NETLIST_BUILD)/sram_pad_probes.svh tb/top/tb.mk
	mkdir -p $(TB_BUILD)/netlist
	$(TB_NETLIST_VERILATOR) +incdir+$(NETLIST_BUILD) -Mdir $(TB_BUILD)/netlist/obj -o ../tb_top $(TB_SOURCES) \
	    -f $(NETLIST_BUILD)/models.f $(NETLIST) $(TB_CPP) > $(TB_BUILD)/netlist/build.log 2>&1 \
	    || { tail -40 $(TB_BUILD)/netlist/build.log; exit 1; }

tb-netlist-smoke: $(TB_BUILD)/netlist/tb_top
	$(TB_BUILD)/netlist/tb_top +case=tests/cases/tb_smoke.txt

# The self-test copy of the netlist keeps sram_a_dq[7] driven for the cycle after each write, the idle
# cycle before a read, and tb_smoke must fail on the SRAM A pins alone.
TB_PLANTED := $(TB_BUILD)/netlist_planted

$(TB_PLANTED)/camera_top_syn.v: $(NETLIST) tb/netlist/plant_pad_fault.py
	mkdir -p $(TB_PLANTED)
	python3 tb/netlist/plant_pad_fault.py --netlist $(NETLIST) --pin 'sram_a_dq[7]' --output $@

$(TB_PLANTED)/sram_pad_probes.svh: $(TB_PLANTED)/camera_top_syn.v tb/netlist/pad_probes.py
	python3 tb/netlist/pad_probes.py --netlist $(TB_PLANTED)/camera_top_syn.v --output $@

$(TB_PLANTED)/tb_top: $(TB_SOURCES) $(TB_CPP) $(TB_HEADERS) $(TB_PLANTED)/camera_top_syn.v $(NETLIST_BUILD)/models.f \
        $(TB_PLANTED)/sram_pad_probes.svh tb/top/tb.mk
	$(TB_NETLIST_VERILATOR) +incdir+$(TB_PLANTED) -Mdir $(TB_PLANTED)/obj -o ../tb_top $(TB_SOURCES) \
	    -f $(NETLIST_BUILD)/models.f $(TB_PLANTED)/camera_top_syn.v $(TB_CPP) > $(TB_PLANTED)/build.log 2>&1 \
	    || { tail -40 $(TB_PLANTED)/build.log; exit 1; }

tb-netlist-selftest: $(TB_PLANTED)/tb_top
	if $(TB_PLANTED)/tb_top +case=tests/cases/tb_smoke.txt > $(TB_PLANTED)/smoke.log 2>&1; then \
	    echo "tb-netlist-selftest: tb_smoke passed with sram_a_dq[7] driven after its writes" >&2; exit 1; fi
	grep -q 'SRAM A: drive enable asserted at an edge that takes no write data' $(TB_PLANTED)/smoke.log
	grep -q '^FAIL: SRAM A pins' $(TB_PLANTED)/smoke.log
	if [ "$$(grep -c '^FAIL: ' $(TB_PLANTED)/smoke.log)" != 1 ]; then \
	    echo "tb-netlist-selftest: tb_smoke failed on more than the SRAM A pins" >&2; exit 1; fi
	@echo "tb-netlist-selftest: the pad driven after its writes was caught"
endif

tb-build: $(TB_BUILD)/short/tb_top

# every case runs to its closing line, and the target fails if any case failed
tb-short: $(TB_BUILD)/coverage/tb_top
	mkdir -p $(TB_BUILD)/runs
	rm -f $(TB_BUILD)/runs/*.dat $(TB_BUILD)/runs/*.status
	printf '%s\n' $(TB_ORDERED_CASES) | xargs -P $(TB_RUNS) -I{} sh -c 'status=0; \
	    timeout 1800 $(TB_BUILD)/coverage/tb_top +case=tests/cases/tb_{}.txt +coverage=$(TB_BUILD)/runs/{}.dat \
	        > $(TB_BUILD)/runs/{}.log 2>&1 || status=$$?; echo $$status > $(TB_BUILD)/runs/{}.status'
	@failed=0; for name in $(TB_CASES); do \
	    status=$$(cat $(TB_BUILD)/runs/$$name.status 2>/dev/null || echo none); \
	    line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TB_BUILD)/runs/$$name.log | tail -1 || true); \
	    printf '%-28s exit %-4s %s\n' tb_$$name "$$status" "$${line:-no closing line}"; \
	    if [ "$$status" != 0 ] || [ -z "$$line" ]; then failed=$$((failed + 1)); fi; \
	done; \
	verilator_coverage --write-info $(TB_BUILD)/runs/coverage.info $(TB_BUILD)/runs/*.dat || failed=$$((failed + 1)); \
	python3 tb/top/coverage_units.py --target 90 $(TB_BUILD)/runs/coverage.info || failed=$$((failed + 1)); \
	test $$failed -eq 0

tb-coverage:
	verilator_coverage --write-info $(TB_BUILD)/runs/coverage.info $(TB_BUILD)/runs/*.dat
	python3 tb/top/coverage_units.py --target 90 $(TB_BUILD)/runs/coverage.info

$(addprefix tb-,$(sort $(TB_CASES) $(TB_TRIGGER_CASES))): tb-%: $(TB_BUILD)/short/tb_top
	$(TB_BUILD)/short/tb_top +case=tests/cases/tb_$*.txt

# Each run is a separate start of the camera with its own PLL start phases, and the
# latencies at the sensor sampling edge of all runs are combined. The combining script
# must first refuse a malformed run.
tb-trigger-restarts: TRIGGER_RUNS = $(TB_RESTART_CASES)
tb-trigger: TRIGGER_RUNS = $(TB_TRIGGER_CASES)

tb-trigger tb-trigger-restarts: $(TB_BUILD)/short/tb_top
	if python3 tb/top/latency_spread.py tests/cases/trigger_latency_bad.lat > /dev/null 2>&1; then \
	    echo "$@: the latency script took a malformed run" >&2; exit 1; fi
	mkdir -p $(TB_BUILD)/trigger
	rm -f $(addprefix $(TB_BUILD)/trigger/,$(addsuffix .lat,$(TRIGGER_RUNS)) $(addsuffix .status,$(TRIGGER_RUNS)))
	seed=0; for name in $(TRIGGER_RUNS); do seed=$$((seed + 1)); \
	    ( status=0; /usr/bin/time -f "%e s" $(TB_BUILD)/short/tb_top +case=tests/cases/tb_$$name.txt \
	        +pll_start_seed=$$seed +latencies=$(TB_BUILD)/trigger/$$name.lat \
	        > $(TB_BUILD)/trigger/$$name.log 2>&1 || status=$$?; echo $$status > $(TB_BUILD)/trigger/$$name.status ) & \
	done; wait
	@failed=0; for name in $(TRIGGER_RUNS); do \
	    status=$$(cat $(TB_BUILD)/trigger/$$name.status 2>/dev/null || echo none); \
	    line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TB_BUILD)/trigger/$$name.log | tail -1 || true); \
	    printf '%-28s exit %-4s %-24s %s\n' tb_$$name "$$status" "$${line:-no closing line}" \
	        "$$(tail -1 $(TB_BUILD)/trigger/$$name.log)"; \
	    if [ "$$status" != 0 ] || [ -z "$$line" ]; then failed=$$((failed + 1)); fi; \
	done; \
	python3 tb/top/latency_spread.py $(addprefix $(TB_BUILD)/trigger/,$(addsuffix .lat,$(TRIGGER_RUNS))) \
	    || failed=$$((failed + 1)); \
	test $$failed -eq 0

# The outage and restart cases again over PHASE_SEEDS start phases of the PLL models each,
# PHASE_JOBS runs at a time, with the latencies of each case combined over its start phases
# and then over every run. Seeds 1 to 16 start the pixel PLL only 0, 1 or 2 feedback periods
# late, so seeds 93 and 281 are added for 4 and 3.
PHASE_CASES := trigger_outage $(TB_RESTART_CASES)
PHASE_SEEDS ?= $(shell seq 1 16) 93 281
PHASE_JOBS ?= 4
PHASE_RUNS := $(foreach name,$(PHASE_CASES),$(addprefix $(name)/,$(PHASE_SEEDS)))

tb-trigger-phases: $(TB_BUILD)/short/tb_top
	if python3 tb/top/latency_spread.py tests/cases/trigger_latency_bad.lat > /dev/null 2>&1; then \
	    echo "$@: the latency script took a malformed run" >&2; exit 1; fi
	rm -rf $(TB_BUILD)/phases
	mkdir -p $(addprefix $(TB_BUILD)/phases/,$(PHASE_CASES))
	printf '%s\n' $(PHASE_RUNS) | xargs -P $(PHASE_JOBS) -I RUN sh -c 'name=$${1%/*}; seed=$${1#*/}; status=0; \
	    $(TB_BUILD)/short/tb_top +case=tests/cases/tb_$$name.txt +pll_start_seed=$$seed \
	        +latencies=$(TB_BUILD)/phases/$$1.lat > $(TB_BUILD)/phases/$$1.log 2>&1 || status=$$?; \
	    echo $$status > $(TB_BUILD)/phases/$$1.status' run RUN
	@failed=0; for run in $(PHASE_RUNS); do \
	    status=$$(cat $(TB_BUILD)/phases/$$run.status 2>/dev/null || echo none); \
	    line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TB_BUILD)/phases/$$run.log | tail -1 || true); \
	    printf 'tb_%-28s seed %-3s exit %-4s %s\n' "$${run%/*}" "$${run#*/}" "$$status" "$${line:-no closing line}"; \
	    { grep '^FAIL' $(TB_BUILD)/phases/$$run.log || true; } | sort -u | head -3; \
	    if [ "$$status" != 0 ] || [ -z "$$line" ]; then failed=$$((failed + 1)); fi; \
	done; \
	for name in $(PHASE_CASES); do \
	    python3 tb/top/latency_spread.py $(TB_BUILD)/phases/$$name/*.lat || failed=$$((failed + 1)); \
	done; \
	python3 tb/top/latency_spread.py $(TB_BUILD)/phases/*/*.lat || failed=$$((failed + 1)); \
	echo "tb-trigger-phases: $$failed failed"; test $$failed -eq 0

# tb_full_slow_sensor gives the sensor 59.3 frames/s and must fail on its rate alone
tb-full: $(TB_BUILD)/short/tb_top
	mkdir -p $(TB_BUILD)/full
	rm -f $(TB_BUILD)/full/*.status
	for name in $(TB_FULL_CASES); do \
	    ( status=0; /usr/bin/time -f "%e s" $(TB_BUILD)/short/tb_top +case=tests/cases/tb_$$name.txt \
	        > $(TB_BUILD)/full/$$name.log 2>&1 || status=$$?; echo $$status > $(TB_BUILD)/full/$$name.status ) & \
	done; wait
	@failed=0; for name in $(TB_FULL_CASES); do \
	    status=$$(cat $(TB_BUILD)/full/$$name.status 2>/dev/null || echo none); \
	    grep -E '^rate|^FAIL|^[0-9]+ passed' $(TB_BUILD)/full/$$name.log || true; \
	    line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TB_BUILD)/full/$$name.log | tail -1 || true); \
	    if [ $$name = full_slow_sensor ]; then \
	        if [ "$$status" = 1 ] && [ -n "$$line" ] && [ "$$(grep -c '^FAIL: ' $(TB_BUILD)/full/$$name.log)" = 1 ] && \
	           grep -q '^FAIL: .*rate over 3 or more completion intervals' $(TB_BUILD)/full/$$name.log; then \
	            echo "tb_$$name failed on its rate, as it must"; \
	        else echo "tb_$$name exit $$status: the rate check did not fail alone"; failed=1; fi; \
	        continue; \
	    fi; \
	    echo "tb_$$name exit $$status"; \
	    if [ "$$status" != 0 ] || [ -z "$$line" ]; then failed=1; fi; \
	done; test $$failed -eq 0

# The self-test passes only when every planted fault is reported. The shell runs with -e, so a run
# that must fail is tested with if, because a negated command never stops the recipe.
tb-selftest: $(TB_BUILD)/short/tb_top
	mkdir -p $(TB_BUILD)/runs
	if $(TB_BUILD)/short/tb_top +case=tests/cases/tb_selftest.txt > $(TB_BUILD)/runs/selftest.log 2>&1; then \
	    echo "tb-selftest: tb_selftest passed with its planted faults" >&2; exit 1; fi
	grep -q 'FAIL: line 8 read 0x0008' $(TB_BUILD)/runs/selftest.log
	grep -q 'FAIL: region 0 frame 0 matches the reference' $(TB_BUILD)/runs/selftest.log
	grep -q 'FAIL: link 3 packets' $(TB_BUILD)/runs/selftest.log
	if $(TB_BUILD)/short/tb_top +case=tests/cases/tb_selftest_link.txt > $(TB_BUILD)/runs/selftest_link.log 2>&1; then \
	    echo "tb-selftest: tb_selftest_link passed with its planted faults" >&2; exit 1; fi
	grep -q 'FAIL: link buffers' $(TB_BUILD)/runs/selftest_link.log
	grep -q 'FAIL: sequence within each epoch' $(TB_BUILD)/runs/selftest_link.log
	grep -q 'FAIL: .*link 5 down within 10 us: still up' $(TB_BUILD)/runs/selftest_link.log
	grep -q 'FAIL: .*link 4 joins at frame 2' $(TB_BUILD)/runs/selftest_link.log
	grep -q 'FAIL: .*frame 1 dropped' $(TB_BUILD)/runs/selftest_link.log
	grep -q 'FAIL: .*no duplicate delivered' $(TB_BUILD)/runs/selftest_link.log
	grep -q 'FAIL: .*no word overwritten' $(TB_BUILD)/runs/selftest_link.log
	if $(TB_BUILD)/short/tb_top +case=tests/cases/tb_selftest_trigger.txt > $(TB_BUILD)/runs/selftest_trigger.log 2>&1; then \
	    echo "tb-selftest: tb_selftest_trigger passed with its planted faults" >&2; exit 1; fi
	grep -q 'FAIL: sensor kept its clock' $(TB_BUILD)/runs/selftest_trigger.log
	grep -q 'FAIL: request margin from the sensor sampling edge' $(TB_BUILD)/runs/selftest_trigger.log
	grep -q 'FAIL: latency spread at the sensor sampling edge' $(TB_BUILD)/runs/selftest_trigger.log
	if python3 tb/top/coverage_units.py tests/cases/tb_coverage_bad.info; then \
	    echo "tb-selftest: the coverage script took a malformed file" >&2; exit 1; fi
	python3 tb/top/coverage_units.py --target 90 tests/cases/tb_coverage_low.info > $(TB_BUILD)/runs/coverage_low.log || true
	grep -q 'coverage: 50.0% is below the target of 90%' $(TB_BUILD)/runs/coverage_low.log
	@echo "tb-selftest: every planted fault was caught"
