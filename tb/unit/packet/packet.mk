PACKET_TB_BUILD := build/unit/packet
PACKET_TB_VERILATOR := verilator --binary --timing -j 8 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Itb/unit/link
PACKET_RTL := $(wildcard rtl/packet/*.v) $(wildcard rtl/link/*.v) $(wildcard rtl/common/*.v) rtl/sim/ODDRX2F.v rtl/sim/DP16KD.v

UNIT_TESTS += unit-fcs unit-framer unit-distributor unit-packet-path

.PHONY: unit-fcs unit-framer unit-distributor unit-packet-path

# every end byte and random data against a bytewise crc, then against zlib
unit-fcs:
	mkdir -p $(PACKET_TB_BUILD)/fcs
	$(PACKET_TB_VERILATOR) --top-module fcs_generator_tb -Mdir $(PACKET_TB_BUILD)/fcs/obj -o ../fcs_tb \
	    tb/unit/packet/fcs_generator_tb.sv rtl/packet/fcs_generator.v > $(PACKET_TB_BUILD)/fcs/build.log 2>&1
	cd $(PACKET_TB_BUILD)/fcs && ./fcs_tb | tee run.log | grep -v '^- ' && grep -q '^1 passed, 0 failed' run.log
	$(PYTHON) tb/unit/packet/check_fcs_vectors.py $(PACKET_TB_BUILD)/fcs/fcs_vectors.txt

unit-framer:
	mkdir -p $(PACKET_TB_BUILD)/framer
	$(PACKET_TB_VERILATOR) --top-module packet_framer_tb -Mdir $(PACKET_TB_BUILD)/framer/obj -o ../framer_tb \
	    tb/unit/packet/packet_framer_tb.sv rtl/packet/packet_framer.v rtl/packet/decimator.v rtl/packet/fcs_generator.v \
	    > $(PACKET_TB_BUILD)/framer/build.log 2>&1
	cd $(PACKET_TB_BUILD)/framer && ./framer_tb | tee run.log | grep -v '^- ' && grep -q '^1 passed, 0 failed' run.log
	$(PYTHON) tb/unit/packet/check_frames.py $(PACKET_TB_BUILD)/framer/framer_frames.txt

unit-distributor:
	mkdir -p $(PACKET_TB_BUILD)/distributor
	$(PACKET_TB_VERILATOR) --top-module distributor_tb -Mdir $(PACKET_TB_BUILD)/distributor/obj -o ../distributor_tb \
	    tb/unit/packet/distributor_tb.sv rtl/packet/distributor.v > $(PACKET_TB_BUILD)/distributor/build.log 2>&1
	cd $(PACKET_TB_BUILD)/distributor && ./distributor_tb | tee run.log | grep -v '^- ' && grep -q '^1 passed, 0 failed' run.log

unit-packet-path:
	mkdir -p $(PACKET_TB_BUILD)/path
	$(PACKET_TB_VERILATOR) --top-module packet_path_tb -Mdir $(PACKET_TB_BUILD)/path/obj -o ../path_tb \
	    tb/unit/packet/packet_path_tb.sv $(PACKET_RTL) > $(PACKET_TB_BUILD)/path/build.log 2>&1
	cd $(PACKET_TB_BUILD)/path && ./path_tb | tee run.log | grep -v '^- ' && grep -q '^1 passed, 0 failed' run.log
	$(PYTHON) tb/unit/packet/check_frames.py $(PACKET_TB_BUILD)/path/path_frames.txt

UNIT_TESTS += unit-packet-path-planted

.PHONY: unit-packet-path-planted

# The same test on a copy of the framer that gives the packet after the 40th sent
# the sequence number of the one before must report the number repeated.
unit-packet-path-planted:
	mkdir -p $(PACKET_TB_BUILD)/path_planted
	sed 's/sequence_number <= sequence_number + 1.b1;/sequence_number <= sequence_number + {31'"'"'d0, packets_sent != 32'"'"'d40};/' \
	    rtl/packet/packet_framer.v > $(PACKET_TB_BUILD)/path_planted/packet_framer.v
	if cmp -s rtl/packet/packet_framer.v $(PACKET_TB_BUILD)/path_planted/packet_framer.v; then \
	    echo "unit-packet-path-planted: edit does not apply" >&2; exit 1; fi
	$(PACKET_TB_VERILATOR) --top-module packet_path_tb -Mdir $(PACKET_TB_BUILD)/path_planted/obj -o ../path_tb \
	    tb/unit/packet/packet_path_tb.sv $(filter-out rtl/packet/packet_framer.v,$(PACKET_RTL)) \
	    $(PACKET_TB_BUILD)/path_planted/packet_framer.v > $(PACKET_TB_BUILD)/path_planted/build.log 2>&1
	cd $(PACKET_TB_BUILD)/path_planted && { ./path_tb > run.log 2>&1 || true; }
	grep -q '^0 passed, 1 failed' $(PACKET_TB_BUILD)/path_planted/run.log
	grep -q '^ERROR sequence [0-9]* repeated in epoch [0-9]* by a different packet' $(PACKET_TB_BUILD)/path_planted/run.log
	@echo "unit-packet-path-planted: caught ($$(grep -m1 '^ERROR sequence' $(PACKET_TB_BUILD)/path_planted/run.log))"

UNIT_TESTS += unit-packet-path-one-event

.PHONY: unit-packet-path-one-event

# The same test on a copy of the framer that sends only the first event owed
# at a flush must report the region frames left without one.
unit-packet-path-one-event:
	mkdir -p $(PACKET_TB_BUILD)/path_one_event
	sed 's/local_event_pending <= owed_rest != 8.d0;/local_event_pending <= 1'"'"'b0;/' \
	    rtl/packet/packet_framer.v > $(PACKET_TB_BUILD)/path_one_event/packet_framer.v
	if cmp -s rtl/packet/packet_framer.v $(PACKET_TB_BUILD)/path_one_event/packet_framer.v; then \
	    echo "unit-packet-path-one-event: edit does not apply" >&2; exit 1; fi
	$(PACKET_TB_VERILATOR) --top-module packet_path_tb -Mdir $(PACKET_TB_BUILD)/path_one_event/obj -o ../path_tb \
	    tb/unit/packet/packet_path_tb.sv $(filter-out rtl/packet/packet_framer.v,$(PACKET_RTL)) \
	    $(PACKET_TB_BUILD)/path_one_event/packet_framer.v > $(PACKET_TB_BUILD)/path_one_event/build.log 2>&1
	cd $(PACKET_TB_BUILD)/path_one_event && { ./path_tb > run.log 2>&1 || true; }
	grep -q '^0 passed, 1 failed' $(PACKET_TB_BUILD)/path_one_event/run.log
	grep -q '^ERROR one frame-dropped event per open region frame (1 for [2-8])' $(PACKET_TB_BUILD)/path_one_event/run.log
	@echo "unit-packet-path-one-event: caught ($$(grep -m1 '^ERROR one frame-dropped' $(PACKET_TB_BUILD)/path_one_event/run.log))"

UNIT_TESTS += unit-link-loss

.PHONY: unit-link-loss

# link loss, replay and rejoin; LINK_LOSS_DEFINES plants a fault, for example +define+PLANT_NO_HOLDOFF
unit-link-loss:
	mkdir -p $(PACKET_TB_BUILD)/link_loss
	$(PACKET_TB_VERILATOR) $(LINK_LOSS_DEFINES) --top-module link_loss_tb -Mdir $(PACKET_TB_BUILD)/link_loss/obj -o ../link_loss_tb \
	    tb/unit/packet/link_loss_tb.sv $(PACKET_RTL) > $(PACKET_TB_BUILD)/link_loss/build.log 2>&1
	cd $(PACKET_TB_BUILD)/link_loss && ./link_loss_tb | tee run.log | grep -v '^- ' && grep -q '^1 passed, 0 failed' run.log

UNIT_TESTS += unit-link-loss-no-freeze

.PHONY: unit-link-loss-no-freeze

# The distributor built with PLANT_NO_FREEZE keeps sampling the free pointer of a
# draining link, and the links cut at once must then lose frames.
unit-link-loss-no-freeze:
	mkdir -p $(PACKET_TB_BUILD)/link_loss_no_freeze
	$(PACKET_TB_VERILATOR) +define+PLANT_NO_FREEZE --top-module link_loss_tb \
	    -Mdir $(PACKET_TB_BUILD)/link_loss_no_freeze/obj -o ../link_loss_tb \
	    tb/unit/packet/link_loss_tb.sv $(PACKET_RTL) > $(PACKET_TB_BUILD)/link_loss_no_freeze/build.log 2>&1
	cd $(PACKET_TB_BUILD)/link_loss_no_freeze && { ./link_loss_tb > run.log 2>&1 || true; }
	grep -q '^0 passed, 1 failed' $(PACKET_TB_BUILD)/link_loss_no_freeze/run.log
	grep -q '^ERROR frame [0-9]* complete after two links were cut at once' $(PACKET_TB_BUILD)/link_loss_no_freeze/run.log
	@echo "unit-link-loss-no-freeze: caught ($$(grep -m1 '^ERROR frame .* cut at once' $(PACKET_TB_BUILD)/link_loss_no_freeze/run.log))"

UNIT_TESTS += unit-queue-rate unit-queue-rate-planted

.PHONY: unit-queue-rate unit-queue-rate-planted

QUEUE_RATE_RTL := $(PACKET_RTL) rtl/uplink/register_master.v

# acknowledge and event queues written on every uplink cycle by the real
# register master and event collector
unit-queue-rate:
	mkdir -p $(PACKET_TB_BUILD)/queue_rate
	$(PACKET_TB_VERILATOR) --top-module queue_rate_tb -Mdir $(PACKET_TB_BUILD)/queue_rate/obj -o ../queue_rate_tb \
	    tb/unit/packet/queue_rate_tb.sv $(QUEUE_RATE_RTL) rtl/uplink/event_collector.v \
	    > $(PACKET_TB_BUILD)/queue_rate/build.log 2>&1
	cd $(PACKET_TB_BUILD)/queue_rate && ./queue_rate_tb | tee run.log | grep -v '^- ' && grep -q '^1 passed, 0 failed' run.log

# The same test on a copy of the event collector that drops a write refused
# by the full crossing must report the events lost.
unit-queue-rate-planted:
	mkdir -p $(PACKET_TB_BUILD)/queue_rate_planted
	sed 's/event_write <= take != {SLOTS{1.b0}} || (event_write \&\& event_full);/event_write <= take != {SLOTS{1'"'"'b0}};/' \
	    rtl/uplink/event_collector.v > $(PACKET_TB_BUILD)/queue_rate_planted/event_collector.v
	if cmp -s rtl/uplink/event_collector.v $(PACKET_TB_BUILD)/queue_rate_planted/event_collector.v; then \
	    echo "unit-queue-rate-planted: edit does not apply" >&2; exit 1; fi
	$(PACKET_TB_VERILATOR) --top-module queue_rate_tb -Mdir $(PACKET_TB_BUILD)/queue_rate_planted/obj -o ../queue_rate_tb \
	    tb/unit/packet/queue_rate_tb.sv $(QUEUE_RATE_RTL) $(PACKET_TB_BUILD)/queue_rate_planted/event_collector.v \
	    > $(PACKET_TB_BUILD)/queue_rate_planted/build.log 2>&1
	cd $(PACKET_TB_BUILD)/queue_rate_planted && ./queue_rate_tb > run.log
	grep -q '^0 passed, 1 failed' $(PACKET_TB_BUILD)/queue_rate_planted/run.log
	grep -q '^ERROR .* events raised, .* lost' $(PACKET_TB_BUILD)/queue_rate_planted/run.log
	@echo "unit-queue-rate-planted: caught ($$(grep -m1 '^ERROR .* lost' $(PACKET_TB_BUILD)/queue_rate_planted/run.log))"

UNIT_TESTS += unit-decimator unit-decimator-planted

.PHONY: unit-decimator unit-decimator-planted

# every length of every factor against a Mono10p model, with stalls, back-to-back packets and resets
unit-decimator:
	mkdir -p $(PACKET_TB_BUILD)/decimator
	$(PACKET_TB_VERILATOR) --top-module decimator_tb -Mdir $(PACKET_TB_BUILD)/decimator/obj -o ../decimator_tb \
	    tb/unit/packet/decimator_tb.sv rtl/packet/decimator.v > $(PACKET_TB_BUILD)/decimator/build.log 2>&1
	cd $(PACKET_TB_BUILD)/decimator && ./decimator_tb | tee run.log | grep -v '^- ' && grep -q '^[1-9][0-9]* passed, 0 failed' run.log

# The same test on a copy whose shift by one byte drops bit 15, which only
# a factor of 8 uses, must report a wrong byte.
unit-decimator-planted:
	mkdir -p $(PACKET_TB_BUILD)/decimator_planted
	sed 's/{16{packed_shift\[0\]}} & packed_bits\[15:0\]}/{16{packed_shift[0]}} \& {1'"'"'b0, packed_bits[14:0]}}/' \
	    rtl/packet/decimator.v > $(PACKET_TB_BUILD)/decimator_planted/decimator.v
	if cmp -s rtl/packet/decimator.v $(PACKET_TB_BUILD)/decimator_planted/decimator.v; then \
	    echo "unit-decimator-planted: edit does not apply" >&2; exit 1; fi
	$(PACKET_TB_VERILATOR) --top-module decimator_tb -Mdir $(PACKET_TB_BUILD)/decimator_planted/obj -o ../decimator_tb \
	    tb/unit/packet/decimator_tb.sv $(PACKET_TB_BUILD)/decimator_planted/decimator.v \
	    > $(PACKET_TB_BUILD)/decimator_planted/build.log 2>&1
	cd $(PACKET_TB_BUILD)/decimator_planted && { ./decimator_tb > run.log 2>&1 || true; }
	grep -q '^[0-9]* passed, [1-9][0-9]* failed' $(PACKET_TB_BUILD)/decimator_planted/run.log
	grep -q '^ERROR factor 8, .* byte .* is .*, model' $(PACKET_TB_BUILD)/decimator_planted/run.log
	@echo "unit-decimator-planted: caught ($$(grep -m1 '^ERROR factor 8' $(PACKET_TB_BUILD)/decimator_planted/run.log))"
