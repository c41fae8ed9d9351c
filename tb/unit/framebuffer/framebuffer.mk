FRAMEBUFFER_TB_BUILD := build/unit/framebuffer
FRAMEBUFFER_SOURCES := rtl/common/reset_leaf.v rtl/common/sync_bit.v rtl/common/pulse_crossing.v rtl/common/async_fifo.v \
                       rtl/sim/ODDRX1F.v rtl/sim/IDDRX1F.v $(sort $(wildcard rtl/framebuffer/*.v rtl/region/*.v))

UNIT_TESTS += unit-framebuffer

UNIT_TESTS += unit-framebuffer-planted

.PHONY: unit-framebuffer unit-framebuffer-planted ooc-framebuffer ooc-sram-bank

unit-framebuffer:
	mkdir -p $(FRAMEBUFFER_TB_BUILD)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module frame_store_tb -Mdir $(FRAMEBUFFER_TB_BUILD)/obj -o ../frame_store_tb \
	    tb/unit/framebuffer/frame_store_tb.v tb/unit/framebuffer/sram_device.v \
	    $(FRAMEBUFFER_SOURCES) > $(FRAMEBUFFER_TB_BUILD)/build.log 2>&1
	cd $(FRAMEBUFFER_TB_BUILD) && ./frame_store_tb | tee run.log | grep -v '^- ' && grep -q '^PASS' run.log

# Each planted fault is a copy of one file with one line changed, and the
# testbench must report the given message before the line that ends the test
# named for the fault, which is the first test (normal traffic) unless the
# fault says otherwise. The run is stopped at that line. The device-read-edge fault checks the device model
# itself, with its read data one edge late.
FRAMEBUFFER_PLANTED := read-latency turnaround-idle select-starts-low device-read-edge \
                       late-accept short-bank-mask settings-reset stream-error-kept crossing-level \
                       accept-lost refill-empty fast-accept overflow-unmarked overflow-open-frame overflow-own-write \
                       skip-at-take skip-granted-again

unit-framebuffer-planted:
	for fault in $(FRAMEBUFFER_PLANTED); do \
	    until='normal traffic done'; \
	    case $$fault in \
	        read-latency) file=rtl/framebuffer/sram_port.v; expect='payload byte'; \
	            edit='s/CONTROL_STAGES + 3 + IDDR_CYCLES + 2;/CONTROL_STAGES + 3 + IDDR_CYCLES + 1;/' ;; \
	        turnaround-idle) file=rtl/framebuffer/sram_bank.v; expect='read and write at adjacent edges'; \
	            edit='s/localparam TURNAROUND_IDLE = 1;/localparam TURNAROUND_IDLE = 0;/' ;; \
	        select-starts-low) file=rtl/framebuffer/sram_port.v; expect='CE# or WE# not high before the clock runs'; \
	            edit='s/reg select_register = 1.b1;/reg select_register = 1'"'"'b0;/' ;; \
	        device-read-edge) file=tb/unit/framebuffer/sram_device.v; expect='payload byte'; \
	            edit='s/parameter READ_EDGES = 1,/parameter READ_EDGES = 2,/' ;; \
	        late-accept) file=rtl/region/region_half.v; expect='request not moved two cycles after its accept'; \
	            edit='s/accepted <= read_accept;/accepted <= accept_delayed; accept_delayed <= read_accept;/; s/reg         accepted = 1.b0;/reg accepted = 0; reg accept_delayed = 0;/' ;; \
	        short-bank-mask) file=rtl/framebuffer/sram_bank.v; expect='payload byte'; \
	            edit='s/ | loaded_3)/)/' ;; \
	        settings-reset) file=rtl/region/region_registers.v; expect='register read'; until='SRAM reset done'; \
	            edit='s/if (commit \&\& !reset) begin/if (reset) enabled <= 0; else if (commit) begin/' ;; \
	        stream-error-kept) file=rtl/framebuffer/frame_writer.v; expect='frame with a stream error: '; until='frame with a stream error done'; \
	            edit='s/ | (pixel_frame_end \& pixel_frame_error);/;/' ;; \
	        accept-lost) file=rtl/framebuffer/sram_bank.v; expect='group handed to a busy landing register'; \
	            edit='s/write_accept <= start_write;/write_accept <= 1'"'"'b0;/' ;; \
	        refill-empty) file=rtl/framebuffer/frame_writer.v; expect='refill from an empty queue'; \
	            edit='s/wire       refill = (~head_valid | pop) \& any_stored;/wire       refill = ~head_valid | pop;/' ;; \
	        fast-accept) file=rtl/framebuffer/sram_bank.v; expect='cycles after the one before'; \
	            edit='s/burst_ends <= word == 3.d3;/burst_ends <= word == 3'"'"'d0;/' ;; \
	        crossing-level) file=rtl/framebuffer/frame_writer.v; expect='pixel crossing read while empty'; \
	            edit='s/crossing_level > 5.d1 | (crossing_level == 5.d1 \& ~crossing_read)/crossing_level != 5'"'"'d0/' ;; \
	        overflow-unmarked) file=rtl/framebuffer/frame_writer.v; expect='no overflow from frames back to back'; \
	            until='crossing overflow done'; edit='s/wire overflow_mark = beat_kept \& crossing_last;/wire overflow_mark = 1'"'"'b0;/' ;; \
	        overflow-open-frame) file=rtl/framebuffer/frame_writer.v; expect='open frame after an overflow'; \
	            until='crossing overflow done'; edit='s/beat_cut_mark | overflow_mark, /beat_cut_mark, /' ;; \
	        overflow-own-write) file=rtl/framebuffer/frame_writer.v; expect='beat written into a full pixel crossing'; \
	            until='crossing overflow done'; edit='s/ \& ~pixel_valid);/);/; s/ ^ pixel_valid);/);/' ;; \
	        skip-at-take) file=rtl/framebuffer/buffer_manager.v; expect='skips after a newer frame completed'; \
	            until='skip at a completion done'; edit='s/(writer_complete \& writing | taken/(taken/' ;; \
	        skip-granted-again) file=rtl/framebuffer/buffer_manager.v; expect='packet of a frame reported skipped'; \
	            until='skipped frame newest again done'; edit='s/ \& ~missed_newest \&/ \&/' ;; \
	    esac; \
	    dir=$(FRAMEBUFFER_TB_BUILD)/planted/$$fault; mkdir -p $$dir; \
	    sed "$$edit" $$file > $$dir/$$(basename $$file); \
	    if cmp -s $$file $$dir/$$(basename $$file); then echo "$$fault: edit does not apply" >&2; exit 1; fi; \
	    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	        --top-module frame_store_tb -Mdir $$dir/obj -o ../frame_store_tb \
	        $$(echo tb/unit/framebuffer/frame_store_tb.v tb/unit/framebuffer/sram_device.v $(FRAMEBUFFER_SOURCES) | \
	           tr ' ' '\n' | grep -vx $$file) $$dir/$$(basename $$file) > $$dir/build.log 2>&1; \
	    (cd $$dir && ./frame_store_tb 2>&1 | sed "/$$until/q" > run.log || true); \
	    if ! grep "$$expect" $$dir/run.log > /dev/null; then \
	        echo "$$fault: not caught" >&2; exit 1; fi; \
	    echo "$$fault: caught ($$expect)"; \
	done

# The I/O registers are swapped for fabric flip-flops, because nextpnr packs
# ODDRX1F, IDDRX1F and syn_useioff flip-flops only next to a pad and an
# out-of-context block has none. The static placer stalls at block RAM
# overlap on the frame store, so the heap placer is the default.
OOC_PLACER ?= heap
OOC_SEED ?= 2

define framebuffer_ooc
	mkdir -p $(2)
	yosys -q -l $(2)/synth.log -p "read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v; \
	    read_verilog $(filter-out rtl/sim/%,$(FRAMEBUFFER_SOURCES)); hierarchy -check -top $(1) $(3); \
	    chtype -map ODDRX1F ooc_oddrx1f; chtype -map IDDRX1F ooc_iddrx1f; setattr -unset syn_useioff; read_verilog tb/unit/framebuffer/ooc_io_stand_ins.v; \
	    hierarchy -check -top $(1); \
	    synth_ecp5 -nowidelut -top $(1) -run coarse: -json $(2)/$(1).json; \
	    tee -o $(2)/utilization.txt stat"
	status=0; nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer $(OOC_PLACER) --seed $(OOC_SEED) \
	    --json $(2)/$(1).json --pre-pack tb/unit/framebuffer/$(4) \
	    --report $(2)/report.json --log $(2)/pnr.log --quiet || status=$$?; \
	grep 'Max frequency' $(2)/pnr.log | tail -4; exit $$status
endef

ooc-framebuffer:
	$(call framebuffer_ooc,frame_store,$(FRAMEBUFFER_TB_BUILD)/ooc/frame_store/$(OOC_PLACER)-$(OOC_SEED),,ooc_clocks.py)

# one bank controller with its round robin, SRAM B by default
OOC_BANK_STAGE ?= 1

ooc-sram-bank:
	$(call framebuffer_ooc,sram_bank,$(FRAMEBUFFER_TB_BUILD)/ooc/sram_bank/$(OOC_PLACER)-$(OOC_SEED),-chparam EXTRA_STAGE $(OOC_BANK_STAGE),ooc_bank_clocks.py)
