# Proofs

The proofs check the common crossing cells of `rtl/common` against the rules in *Unit interfaces and data formats* (section Shared cells and section Register bus) and *Clocks and resets* (section Reset of one side). Each harness runs the cell between two free-running clocks of unrelated rates, built on the formal global clock with `multiclock on`. A clock may toggle on any step and must toggle at least every `HALF_PERIOD_MAX` steps, so the two rates differ by up to that ratio and their phases drift freely. Domain resets come from free requests through the real `reset_sync`, so a reset is asserted at any time and released on its own clock. The FIFO tasks other than `short_resets` and `mutant_short_hold`, and the register crossing tasks, shorten the hold of `reset_sync` from 16 cycles (`RESET_HOLD`, 1 for the FIFO and 2 for the register crossing), so that the bounded FIFO tasks still reach a flush between the two marks within 56 steps and the register proof stays small. Because the request is free, a longer request makes every reset that the full hold makes, and the assertions cover the real cell.

`make formal` runs every task of `tests/cases/cells_formal.txt`, in parallel, and ends with one line `N passed, N failed`. A task that times out or ends undecided counts as failed. Tasks named `mutant_*` run against a copy of a cell broken by one substitution of `tests/cases/cells_mutants.txt`, and pass only when the proof fails.

| Cell | Task | Method | Checks |
|---|---|---|---|
| async_fifo (4 words) | prove | PDR after retiming, unbounded | no overflow or underflow, each marked word read once, in order, after its write, none lost or read after a flush unless a reset came after it was written, full and empty while either side is in reset |
| async_fifo | short_resets | PDR after retiming, unbounded | the same with free reset requests of any length and the full hold of 16 cycles |
| async_fifo | cover | BMC, 40 steps | full FIFO, both marks read |
| async_fifo | reach_flush | BMC, 56 steps | a flush between the two marks is reached (the task expects its assertion to fail) |
| pulse_crossing | delivery | PDR | every pulse at least 4 cycles of both clocks apart, and sent at least two input cycles after the receiver's reset ends, comes out once, within 3 output cycles |
| pulse_crossing | reset_only | PDR | no pulse from resets alone, however short |
| pulse_crossing | flush | PDR | a pulse sent while the receiver is in reset is discarded |
| pulse_crossing | close_pulses | BMC, 60 steps | pulses closer than that can be lost but never give more output pulses than were sent |
| register_crossing | prove | PDR | one completion per request, OK and ERROR carry the answer of that request, IN_RESET and TIMEOUT only for their causes, a unit that answers is never timed out |
| register_crossing | settled | PDR | the same with requests only when the unit has been out of reset for 15 of its cycles |
| register_crossing | cover | BMC, 80 steps | OK, IN_RESET and TIMEOUT completions |

Each mutant task repeats a proof on a broken copy and must fail.

| Task | Broken copy | Proof repeated | Expected failure |
|---|---|---|---|
| async_fifo mutant_no_hold | `async_fifo_no_hold`, full no longer follows the writer's reset or the reader's flush | prove | full is not asserted while the writer is in reset |
| async_fifo mutant_short_hold | `reset_sync_short_hold`, the 16-cycle hold is removed | short_resets | a stale mark is read after a reset too short for the far side |
| pulse_crossing mutant_rising | `pulse_crossing_rising`, only rising toggles give a pulse | delivery | a pulse does not come out within 3 output cycles |
| pulse_crossing mutant_reset_pulse | `pulse_crossing_reset_pulse`, a sender reset makes a pulse | reset_only | a pulse comes from a reset |
| register_crossing mutant_data | `register_crossing_data`, the write data is returned as read data | prove | a completion carries the wrong answer |

The `prove` task of the FIFO assumes that every reset request lasts at least 6 cycles of each clock (`RESET_EDGES_MIN`). The `short_resets` task drops that assumption and keeps the full hold of `reset_sync`, so it is the proof of the FIFO as the design uses it. Its only assumptions limit the clock periods. A clock may toggle on any step, so these assumptions never cut a trace short and the proof is not vacuous. Plain PDR did not decide `short_resets` within 2,400 s. Both FIFO proofs therefore run ABC's minimum-register retiming (`dretime`) before `pdr`, which removes most of the register pairs that the multiclock model adds for every flip-flop. A counterexample found on the retimed model is replayed on the original model before it is reported, as the two FIFO mutant tasks show.

The register crossing runs with `TIMEOUT_CYCLES` 24 and a unit that answers within 3 of its cycles, so that timeouts fall inside the proof. The testbenches in `tb/cells` run the same properties at the real timeout of 256 cycles.

A counterexample is written to `build/formal/<proof>_<task>/engine_0/trace.vcd`. `trace_table.py` prints chosen signals of it as a table, for example

```
formal/trace_table.py build/formal/register_crossing_prove/engine_0/trace.vcd clock_master clock_unit reset_unit master_request master_done master_status
```

## Sensor reference slew limit

`tracking_slew.sby` proves the slew limit of *Uplink, time base and trigger* (section Slew limit) on the step unit, `tracking_steps` with its limiter, at the PLL port. The harness counts a reference step at the end of every `PHASESTEP` pulse with `PHASESEL` = 1, keeps the position of each of the last `WINDOW` cycles and asserts that every one lies within `LIMIT` steps of the present position. Every input of the unit is free in every cycle: the detector's requests and their direction, lock, symbol lock and boundaries, the trigger's step hold, the reference toggle, the walk interval and the unit's reset. A reset of the step unit, which only a loss of pixel PLL lock gives, starts the window again, and a pulse that it cuts short is not counted.

The proof runs the RTL with a window of 40 cycles, a limit of 2 steps, a reserve of 1, 6-bit stamps and 4 entries a side, against 2,500 cycles, 20 steps, 1, 12 bits and 32 entries in the design. In 40 cycles three copies (16 cycles apart) or five walk steps (8 apart) fit, so the limit is reached by copies alone, by walks alone and by both. The invariants in the harness tie each entry of the two stacks to the harness's own history of positions, and tie the expiry pipeline, the held room and the PHASESTEP timing to the state of the unit, so that k-induction over 2 steps closes.

| Task | Method | Checks |
|---|---|---|
| prove | k-induction, Yices 2 | the window bound above, with the invariants |
| cover | BMC, 120 steps | a walk step taken with the span at the limit, a copy counted at the limit, and a copy held back for want of room |
| mutant_copy_unchecked | BMC, 120 steps, ABC `bmc3` | `tracking_steps_copy_unchecked`, a copied tracking step starts without room for its copy; the window bound fails |
| mutant_early_expiry | BMC, 120 steps, ABC `bmc3` | `tracking_slew_side_early_expiry`, an entry leaves the window at half its length; the window bound fails |
