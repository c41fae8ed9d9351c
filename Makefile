SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := ci

TOP := camera_top
SEED ?= 4
SEEDS := 1 2 3 4
BUILD := build
PYTHON ?= python3

TRELLIS_DATABASE ?= $(abspath $(dir $(shell command -v ecppack))../share/trellis/database)
IODB := $(TRELLIS_DATABASE)/ECP5/LFE5U-85F/iodb.json

RTL_SOURCES := $(shell find rtl -name '*.v' -not -path 'rtl/sim/*' -not -path 'rtl/include/*' | sort)
SIM_MODELS := $(sort $(wildcard rtl/sim/*.v))

# USERCODE 0x4358MMNN: product code, then the major and minor release that VERSION reads
PRODUCT_CODE := 0x4358
RELEASE_VERSION := $(shell sed -n "s/^ *localparam \[31:0\] RELEASE_VERSION = 32'h\([0-9A-Fa-f]\{8\}\);$$/0x\1/p" rtl/uplink/system_registers.v)
ifeq ($(RELEASE_VERSION),)
$(error RELEASE_VERSION not found in rtl/uplink/system_registers.v)
endif
USERCODE := $(shell echo $$(( ($(PRODUCT_CODE) << 16) | ((($(RELEASE_VERSION) >> 16) & 0xFF) << 8) | ($(RELEASE_VERSION) & 0xFF) )))

# clocks with paths inside their own domain, which must appear in the routed report, and the global
# clocks of the plan; uplink phases 1 to 3 and the SRAM device clock have none and are covered by the
# crossing bounds and scripts/io_timing.py
TIMED_CLOCKS := clock_sensor_word clock_pixel clock_sram clock_packet clock_link_word clock_uplink[0] clock_tracking
GLOBAL_CLOCKS := 13

# fragments that land with their owners, where unit testbenches add their targets
# to UNIT_TESTS and the top-level testbench names its target in TOP_TEST
UNIT_TESTS :=
TOP_TEST :=
-include model/model.mk
-include ref/ref.mk
-include formal/formal.mk
-include host/host.mk
-include $(shell find tb -name '*.mk' | sort)

ifeq ($(wildcard model/model.mk),)
model:
	@echo "model: model/model.mk is not in the tree" >&2; exit 1
endif

ifeq ($(wildcard ref/ref.mk),)
ref ref-test:
	@echo "$@: ref/ref.mk is not in the tree" >&2; exit 1
endif

.PHONY: unit-count unit-count-baseline unit-count-previous unit-count-selftest ci ci-steps ci-pack release picture flow-selftest crossing-clocks-case lint synth pnr route pnr-seeds pack ooc check-pins check-pins-selftest \
        model ref ref-test clean

# lint
lint:
	verilator --lint-only -Wall -Wno-PROCASSINIT --timing --timescale 1ns/1ps -Irtl/include \
	    --top-module $(TOP) $(RTL_SOURCES) $(SIM_MODELS)

# synthesis
$(BUILD)/synth/$(TOP).json: $(RTL_SOURCES) flow/synth.tcl
	mkdir -p $(BUILD)/synth
	SYNTH_TOP=$(TOP) SYNTH_OUTPUT=$(BUILD)/synth SYNTH_SOURCES="$(RTL_SOURCES)" \
	    yosys -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl
	cat $(BUILD)/synth/utilization.txt

synth: $(BUILD)/synth/$(TOP).json

# place and route
$(BUILD)/pnr/%/report.json: $(BUILD)/synth/$(TOP).json constraints/camera.lpf flow/pnr.sh flow/place_io.py \
                            flow/floorplan.py flow/floorplan.tsv
	flow/pnr.sh $< $* $(BUILD)/pnr/$*

route: $(BUILD)/pnr/$(SEED)/report.json

define seed_checks
	status=0; for seed in $(1); do \
	    echo "=== seed $$seed: run time"; \
	    cat $(BUILD)/pnr/$$seed/time.txt || status=1; \
	    echo "=== seed $$seed: clock crossings"; \
	    $(PYTHON) scripts/crossing_report.py $(CROSSING_BOUNDS) --netlist $(BUILD)/synth/$(TOP).json \
	        $(BUILD)/pnr/$$seed/report.json || status=1; \
	    echo "=== seed $$seed: uplink, tracking and SRAM I/O paths"; \
	    $(PYTHON) scripts/io_timing.py $(BUILD)/pnr/$$seed/camera_top.sdf || status=1; \
	done; \
	echo "=== per-clock frequency and hold"; \
	$(PYTHON) scripts/timing_report.py --global-clocks $(GLOBAL_CLOCKS) $(2) \
	    $(addprefix --clock ,$(TIMED_CLOCKS)) $(foreach seed,$(1),$(BUILD)/pnr/$(seed)/report.json) || status=1; \
	exit $$status
endef

# phase-related crossings get their window less the flip-flop clock to output and setup (0.5 ns),
# and every other crossing one period of the faster clock; a pair of PLL outputs whose phases
# differ, or that dynamic steps can move, is refused unless it is listed here
CROSSING_BOUNDS := --bound 'clock_uplink[1]' 'clock_uplink[0]' 5.5 --bound 'clock_uplink[2]' 'clock_uplink[0]' 3.5 \
                   --bound 'clock_uplink[3]' 'clock_uplink[1]' 3.5 --bound clock_reference clock_tracking 7.5

pnr: route
	@$(call seed_checks,$(SEED),)

# four seeds side by side, then every check on each of them
pnr-seeds: $(BUILD)/synth/$(TOP).json
	$(MAKE) --no-print-directory -k -j4 $(foreach seed,$(SEEDS),$(BUILD)/pnr/$(seed)/report.json) || \
	    echo "pnr-seeds: a seed did not finish, and its checks below fail"
	@$(call seed_checks,$(SEEDS),--committed $(SEED))

# bitstream of the committed seed, which must have met timing
$(BUILD)/pack/$(TOP).bit: $(BUILD)/pnr/$(SEED)/report.json
	$(PYTHON) scripts/timing_report.py --global-clocks $(GLOBAL_CLOCKS) $(addprefix --clock ,$(TIMED_CLOCKS)) $<
	mkdir -p $(BUILD)/pack
	ecppack --compress --usercode $(USERCODE) $(BUILD)/pnr/$(SEED)/$(TOP).config $@

pack: $(BUILD)/pack/$(TOP).bit

# placement of the committed seed with the floorplan regions outlined
picture: $(BUILD)/pnr/$(SEED)/report.json
	mkdir -p $(BUILD)/pack
	$(PYTHON) flow/placement_picture.py --regions $(BUILD)/pnr/$(SEED)/place_io.log \
	    $(BUILD)/pnr/$(SEED)/$(TOP)_routed.json $(BUILD)/pack/placement_seed$(SEED).png

# CI proves that the design places, routes and packs on a quicker placement that is not timing-driven,
# and make pnr-seeds checks timing
ci-pack: $(BUILD)/synth/$(TOP).json
	@echo "ci-pack: WAIVER: this placement is not timing-driven and proves placement, routing and packing only"
	flow/pnr.sh $< $(SEED) $(BUILD)/ci/pnr --no-tmdriv
	ecppack --compress --usercode $(USERCODE) $(BUILD)/ci/pnr/$(TOP).config $(BUILD)/ci/$(TOP).bit
	@echo "ci-pack: packed $(BUILD)/ci/$(TOP).bit from seed $(SEED), timing not checked"

# self-tests of the flow checks, and two reports taken from routes of the design with the clocks of
# its netlist: a crossing from a LUT must be refused while the flip-flop crossing beside it passes,
# and a new path from uplink phase 3 to phase 0 must be refused while the bounded sampler paths pass
flow-selftest:
	$(PYTHON) flow/place_io.py --self-test
	$(PYTHON) flow/floorplan.py --self-test
	$(PYTHON) scripts/io_timing.py --self-test
	$(PYTHON) scripts/timing_report.py --self-test
	$(PYTHON) scripts/crossing_report.py --self-test
	mkdir -p $(BUILD)/flow_selftest
	! $(PYTHON) scripts/crossing_report.py --netlist tests/cases/crossing_clocks.json \
	    tests/cases/crossing_lut_driver.json > $(BUILD)/flow_selftest/crossing.log
	cat $(BUILD)/flow_selftest/crossing.log
	grep -q '^FAIL: .*reset_in is driven by clocks.sync_reset_sram.reset_in_LUT4_Z.F, not a flip-flop' \
	    $(BUILD)/flow_selftest/crossing.log
	test "$$(grep -c '^FAIL' $(BUILD)/flow_selftest/crossing.log)" -eq 1
	! $(PYTHON) scripts/crossing_report.py $(CROSSING_BOUNDS) --netlist tests/cases/crossing_clocks.json \
	    tests/cases/crossing_phase_pair.json > $(BUILD)/flow_selftest/phase.log
	cat $(BUILD)/flow_selftest/phase.log
	grep -q '^FAIL: clock_uplink\[3\] -> clock_uplink\[0\]: phase-related clocks of clocks.pll_uplink with no bound' \
	    $(BUILD)/flow_selftest/phase.log
	test "$$(grep -c '^FAIL' $(BUILD)/flow_selftest/phase.log)" -eq 1

# clock cells and nets of the crossing self-test, cut from the netlist again after a clock change
crossing-clocks-case: $(BUILD)/synth/$(TOP).json
	$(PYTHON) scripts/clock_cells.py --commit $$(git rev-parse --short HEAD) $< tests/cases/crossing_clocks.json

# one unit out of context, e.g. make ooc UNIT=packet_path FREQ=120
ooc:
	@test -n "$(UNIT)" -a -n "$(FREQ)" || { echo "ooc: give UNIT=<module> FREQ=<MHz>" >&2; exit 1; }
	mkdir -p $(BUILD)/ooc/$(UNIT)
	SYNTH_TOP=$(UNIT) SYNTH_OUTPUT=$(BUILD)/ooc/$(UNIT) SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_OUT_OF_CONTEXT=1 \
	    yosys -q -l $(BUILD)/ooc/$(UNIT)/synth.log -c flow/synth.tcl
	flow/ooc.sh $(BUILD)/ooc/$(UNIT)/$(UNIT).json $(FREQ) $(BUILD)/ooc/$(UNIT)
	$(PYTHON) scripts/timing_report.py --target $(FREQ) $(BUILD)/ooc/$(UNIT)/report.json

# pins
check-pins:
	$(PYTHON) scripts/check_pins.py --iodb $(IODB) --top rtl/top/$(TOP).v constraints/camera.lpf

check-pins-selftest:
	mkdir -p $(BUILD)/check_pins
	$(PYTHON) scripts/check_pins.py --iodb $(IODB) --top rtl/top/$(TOP).v constraints/camera.lpf
	for fault in lvds-on-complement lvds-output-on-c-pair bank-moved port-unplaced no-such-pin wrong-standard \
	        reboot-on-dout reboot-on-data-pin reboot-without-io-logic flash-data-swapped master-spi-port; do \
	    case $$fault in \
	        lvds-on-complement) edit='s/"link_tx_p\[0\]" SITE "R4"/"link_tx_p[0]" SITE "T5"/' ;; \
	        lvds-output-on-c-pair) edit='s/"link_tx_p\[0\]" SITE "R4"/"link_tx_p[0]" SITE "T4"/' ;; \
	        bank-moved) edit='s/"sram_b_address\[13\]" SITE "AJ31"/"sram_b_address[13]" SITE "C29"/' ;; \
	        port-unplaced) edit='/LOCATE COMP "led\[3\]"/d' ;; \
	        no-such-pin) edit='s/SITE "H6"/SITE "H99"/' ;; \
	        wrong-standard) edit='s/PORT "led\[0\]" IO_TYPE=LVCMOS33/PORT "led[0]" IO_TYPE=LVCMOS25/' ;; \
	        reboot-on-dout) edit='s/"reboot_n" SITE "AG3"/"reboot_n" SITE "AK3"/; s/"led\[1\]" SITE "AK3"/"led[1]" SITE "AG3"/' ;; \
	        reboot-on-data-pin) edit='s/"reboot_n" SITE "AG3"/"reboot_n" SITE "AK1"/; s/"led\[0\]" SITE "AK1"/"led[0]" SITE "AG3"/' ;; \
	        reboot-without-io-logic) edit='s/"reboot_n" SITE "AG3"/"reboot_n" SITE "AL3"/; s/"led\[3\]" SITE "AL3"/"led[3]" SITE "AG3"/' ;; \
	        flash-data-swapped) edit='s/"flash_d1" SITE "AJ2"/"flash_d1" SITE "AK2"/; s/"flash_d0" SITE "AK2"/"flash_d0" SITE "AJ2"/' ;; \
	        master-spi-port) edit='$$a SYSCONFIG MASTER_SPI_PORT=ENABLE;' ;; \
	    esac; \
	    sed "$$edit" constraints/camera.lpf > $(BUILD)/check_pins/$$fault.lpf; \
	    if cmp -s constraints/camera.lpf $(BUILD)/check_pins/$$fault.lpf; then \
	        echo "check-pins-selftest: $$fault did not change the file" >&2; exit 1; fi; \
	    if $(PYTHON) scripts/check_pins.py --iodb $(IODB) --top rtl/top/$(TOP).v \
	            $(BUILD)/check_pins/$$fault.lpf > $(BUILD)/check_pins/$$fault.log 2>&1; then \
	        echo "check-pins-selftest: $$fault was not caught" >&2; exit 1; fi; \
	    echo "check-pins-selftest: $$fault caught: $$(grep -m1 FAIL $(BUILD)/check_pins/$$fault.log)"; \
	done
	sed '/^ *output wire *reboot_n$$/d' rtl/top/$(TOP).v > $(BUILD)/check_pins/port-missing.v
	if cmp -s rtl/top/$(TOP).v $(BUILD)/check_pins/port-missing.v; then \
	    echo "check-pins-selftest: port-missing did not change the file" >&2; exit 1; fi
	if $(PYTHON) scripts/check_pins.py --iodb $(IODB) --top $(BUILD)/check_pins/port-missing.v \
	        constraints/camera.lpf > $(BUILD)/check_pins/port-missing.log 2>&1; then \
	    echo "check-pins-selftest: port-missing was not caught" >&2; exit 1; fi
	grep -q 'FAIL: the top level has 159 port bits' $(BUILD)/check_pins/port-missing.log
	@echo "check-pins-selftest: port-missing caught: $$(grep -m1 'port bits' $(BUILD)/check_pins/port-missing.log)"

# continuous integration, every step run and listed against tests/known_misses.txt
ci:
	flow/ci.sh

# every full-size result of a release, from a clean checkout
release:
	flow/release.sh

ci-steps:
	@echo "unit_tests='$(UNIT_TESTS)'"
	@echo "top_test='$(TOP_TEST)'"
	@echo "top_cases='$(TB_CASES)'"
	@echo "top_runs='$(TB_BUILD)/runs'"
	@echo "top_selftest='$(if $(TB_CASES),tb-selftest)'"

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/pack $(BUILD)/ooc $(BUILD)/check_pins $(BUILD)/ci $(BUILD)/flow_selftest

# clock targets in the constraints against the specification
check-clocks:
	$(PYTHON) scripts/check_clocks.py constraints/camera.lpf

check-clocks-selftest:
	mkdir -p $(BUILD)/check_clocks
	$(PYTHON) scripts/check_clocks.py constraints/camera.lpf
	for fault in packet-halved tracking-at-125; do \
	    case $$fault in \
	        packet-halved) edit='s/"clock_packet" 90 MHZ/"clock_packet" 45 MHZ/'; \
	            expected='FAIL clock_packet constrained at 45 MHz' ;; \
	        tracking-at-125) edit='s/"clock_tracking" 133\.33 MHZ/"clock_tracking" 125 MHZ/'; \
	            expected='FAIL clock_tracking constrained at 125 MHz' ;; \
	    esac; \
	    sed "$$edit" constraints/camera.lpf > $(BUILD)/check_clocks/$$fault.lpf; \
	    if cmp -s constraints/camera.lpf $(BUILD)/check_clocks/$$fault.lpf; then \
	        echo "check-clocks-selftest: $$fault did not change the file" >&2; exit 1; fi; \
	    if $(PYTHON) scripts/check_clocks.py $(BUILD)/check_clocks/$$fault.lpf > $(BUILD)/check_clocks/$$fault.log 2>&1; then \
	        echo "check-clocks-selftest: $$fault was not caught" >&2; exit 1; fi; \
	    if ! grep -q "^$$expected" $(BUILD)/check_clocks/$$fault.log || \
	            [ "$$(grep -c '^FAIL' $(BUILD)/check_clocks/$$fault.log)" -ne 1 ]; then \
	        echo "check-clocks-selftest: $$fault failed for another reason" >&2; \
	        cat $(BUILD)/check_clocks/$$fault.log >&2; exit 1; fi; \
	    echo "check-clocks-selftest: $$fault caught: $$(grep -m1 '^FAIL' $(BUILD)/check_clocks/$$fault.log)"; \
	done

# per-unit counts with the hierarchy kept, against the release 1.0 baseline with the budget of
# the decimation and trailer change, and against release 1.3 for the growth of every unit
UNIT_COUNT_BASELINE := runs/unit_count_1.0.tsv
BASELINE_COMMIT := 81413b6
UNIT_COUNT_PREVIOUS := runs/unit_count_1.3.tsv
PREVIOUS_COMMIT := 2dbaa8d

$(BUILD)/unit_count/$(TOP).json: $(RTL_SOURCES) flow/unit_count.tcl
	mkdir -p $(BUILD)/unit_count
	SYNTH_TOP=$(TOP) SYNTH_OUTPUT=$(BUILD)/unit_count SYNTH_SOURCES="$(RTL_SOURCES)" \
	    yosys -q -l $(BUILD)/unit_count/synth.log -c flow/unit_count.tcl

unit-count: $(BUILD)/unit_count/$(TOP).json
	$(PYTHON) scripts/unit_count.py --netlist $< --output $(BUILD)/unit_count/counts.tsv --baseline $(UNIT_COUNT_BASELINE)
	$(PYTHON) scripts/unit_count.py --netlist $< --output $(BUILD)/unit_count/counts.tsv --baseline $(UNIT_COUNT_PREVIOUS) \
	    --no-budget

# each baseline again from its release commit, which must give the committed counts
define unit_count_baseline
	rm -rf $(BUILD)/unit_count_$(1)
	mkdir -p $(BUILD)/unit_count_$(1)/src
	git archive $(2) rtl | tar -x -C $(BUILD)/unit_count_$(1)/src
	cd $(BUILD)/unit_count_$(1)/src && SYNTH_TOP=$(TOP) SYNTH_OUTPUT=.. \
	    SYNTH_SOURCES="$$(find rtl -name '*.v' -not -path 'rtl/sim/*' -not -path 'rtl/include/*' | sort | tr '\n' ' ')" \
	    yosys -q -l ../synth.log -c $(CURDIR)/flow/unit_count.tcl
	$(PYTHON) scripts/unit_count.py --netlist $(BUILD)/unit_count_$(1)/$(TOP).json \
	    --output $(BUILD)/unit_count_$(1)/counts.tsv
	grep -v '^#' $(3) | diff - $(BUILD)/unit_count_$(1)/counts.tsv
endef

unit-count-baseline:
	$(call unit_count_baseline,baseline,$(BASELINE_COMMIT),$(UNIT_COUNT_BASELINE))

unit-count-previous:
	$(call unit_count_baseline,previous,$(PREVIOUS_COMMIT),$(UNIT_COUNT_PREVIOUS))

# the budget check must fail on the baseline netlist against a baseline with a framer of 40% its size
unit-count-selftest: unit-count-baseline
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "packet framer with FCS" { $$2 = int($$2 * 0.4) } { print }' \
	    $(UNIT_COUNT_BASELINE) > $(BUILD)/unit_count_baseline/smaller_framer.tsv
	if $(PYTHON) scripts/unit_count.py --netlist $(BUILD)/unit_count_baseline/$(TOP).json \
	        --output $(BUILD)/unit_count_baseline/selftest.tsv --baseline $(BUILD)/unit_count_baseline/smaller_framer.tsv \
	        > $(BUILD)/unit_count_baseline/selftest.log; then \
	    echo "unit-count-selftest: a framer 2.5 times its baseline passed the budget" >&2; exit 1; fi
	grep '^FAIL: region engines and packet framer' $(BUILD)/unit_count_baseline/selftest.log

# planted faults, each of which a check must catch
faults:
	$(PYTHON) scripts/plant_faults.py run
