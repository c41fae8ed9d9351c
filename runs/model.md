# Link protocol models

Command: `make model`, rumur v2025.02.02 from the Debian package, verifiers
built with `cc -O2 -mcx16 -lpthread`, four threads and unpacked state,
deadlock detection `stuttering`, 300 s limit per run. The host was shared
with other jobs at a load average of 14 to 39 on 15 hardware threads, so the
times below are wall-clock times under load. A planted fault stops at the
first error that any thread finds, so its state count changes from run to
run.

The models now state the holdoff and the replay pacing as the distributor
is built. The message model gives every link the holdoff of the detection
rules: lock reports are ignored while the 22 us timer runs and in the first
message after it ends, and the timer starts when the link is taken down.
There is no time in the model, so the timer end is chosen at the arrival of
each message, and it may only come after the grabber has seen every loss
that the camera caused on that link before the timer started. That order
holds because the timer counts at least 21 us and the grabber sees such a
loss within 20 us. The replay of a full buffer of minimum packets takes
about 25 us, longer than the holdoff, so the model lets the timer end at
any point of a replay. The pipeline model now follows the link choice as
built: free counts registered in the buffer, then the eligibility, pair and
choice registers, and a packet placed only after five settled cycles with
the same source. The replay engine issues reads four cycles ahead of the
data into its fifo, and every replayed packet waits for its own five
settled cycles, so the model no longer copies one word a cycle.

## Results

The table gives the full run of `make model` on the distributor before its fix, which took 11.5 minutes.

| Run | Model and constants | States | Time | Result |
|---|---|---|---|---|
| messages | message model as built | 24,968 | 0 s | fail, link brought back by a lock report from before its loss |
| messages_tx | as built, TX_FAULT instead of link domain resets | 188,840 | 1 s | fail, the same |
| messages_armed | holdoff also armed on a camera-side cause | 14,876,269 | 114 s | pass, TX_FAULT cover points left out |
| messages_armed_tx | the same, TX_FAULT instead of link domain resets | 13,662,926 | 99 s | pass, no-link-up cover point left out |
| pipeline | three links, two packets, two losses | 5,225,587 | 23 s | pass |
| pipeline_two_links | two links, three packets, two losses | 9,864,613 | 35 s | pass |

| Planted fault | Planted on | States | Result |
|---|---|---|---|
| message 1, retention ends before detection | messages_armed | 271 | invariant "no hole in the current epoch" failed |
| message 2, symbol loss and LOS leave link 0 up | messages_armed | 186,588 | deadlock |
| message 3, no no-link-up handling | messages_armed | 4,252,352 | deadlock |
| message 4, duplicates by sequence alone | messages_armed | 2,249 | duplicate of a packet never replayed |
| message 5, no sticky loss report | messages_armed_tx | 112,573 | deadlock |
| message 6, join in mid-frame | messages_armed | 43,944 | link joined in mid-frame |
| message 7, one-message holdoff | messages_armed | 7,656 | link brought back by a lock report from before its loss |
| message 8, no holdoff | messages_armed | 241 | the same |
| pipeline 1, placed after three settled cycles | pipeline_two_links | 3,495 | word overwritten before it was freed |
| pipeline 2, replay before the write ends | pipeline | 216,408 | deadlock |
| pipeline 3, flush keeps retained words | pipeline | 77,923 | deadlock |
| pipeline 4, rejoin without acknowledgements | pipeline | 1,221 | deadlock |
| pipeline 5, free sampled during replay | pipeline | 66,043 | deadlock |
| pipeline 6, settle kept on a change of source | both pipeline runs | 4,934,008 and 9,478,669 | not caught, equivalent |
| pipeline 7, no up check at placement | both pipeline runs | 5,229,565 and 9,864,613 | not caught, equivalent |

A run with a cover point that its constants make unreachable passes only if
exactly those cover points are missed and no error trace is printed. A
planted fault listed as equivalent fails the target if it is ever caught.

The two as-built runs failed, and `make model` therefore failed on the
distributor of that time. The distributor was then changed to arm the
holdoff on every cause (commit 08ef97e), `ARM_ON_CAUSE` became true in the
message model, and the `messages_armed` runs were dropped. `make model` on
commit 4cef91a passed (exit status 0): `messages` with 14,876,269 states in
100 s and `messages_tx` with 13,662,926 states in 96 s, the same state
counts as the armed runs above, and both pipeline runs with the counts
above. Every planted fault was caught, and pipeline faults 6 and 7 were
again equivalent. The unarmed holdoff is kept as two planted faults,
`messages_unarmed` (35,322 states) and `messages_unarmed_tx` (48,633
states), both caught with a link brought back by a lock report from before
its loss.

## Holdoff not armed on a link that is not in use

The holdoff is armed only by a take-down, which happens only to a link that
is up, joining or ready. A loss that the camera causes itself on a link in
down, draining, replaying or flushing (a link domain reset, TX_FAULT or a
disable) leaves the timer of that link alone. The timer of an earlier
take-down can then end before the grabber has seen the new loss, and a lock
report sent in that gap brings the link back. After a link domain reset the
link is then the only one up, because every link that was in use is held
off, and the grabber's loss report a few microseconds later flushes a second
time and drops a second frame. After TX_FAULT the link rejoins at a frame
boundary and is taken down again at once, with a needless replay.

A run during this update with both fault kinds enabled found the case of
two link domain resets with no packet between them:

```
Rule "link domain reset" fired.       all links down, holdoff armed, epoch 1
Rule "grabber sends status" fired.
Rule "link domain reset" fired.       links already down, timers not restarted
Rule "status arrives", ended: 1 fired.    timer of link 0 has ended, message ignored
Rule "grabber sends status" fired.    grabber has not yet lost lock after the second reset
Rule "status arrives", ended: 0 fired.    reported[0]:true
Rule "link ready", k: 0 fired.
Assertion failed: link brought back by a lock report from before its loss
```

The `messages` run in the table found it on a link that was down after a fault of
the uplink fiber alone, whose correct lock report was still stored when a
link domain reset came. The TX_FAULT run found two transmitter faults on
link 1, the second while the link was down after the first. The replay
states are reached the same way, and a replay of a full buffer of minimum
packets lasts long enough for its link's holdoff to end during it.

The fix that `messages_armed` checks reloads the holdoff timer and clears
the stored report of every link in every cycle in which a camera-side cause
(link domain reset, TX_FAULT, disabled in `LINK_CONTROL`) is present, in any
link state, as well as on a take-down. The holdoff then ends 21 to 22 us
after the cause goes away. Test `link_reset_down_link`.

## Other findings

The protocol chapter says that reports are ignored for the first message
and for every message within 22 us of the down. As built, the message that
finds the timer ended is also ignored, so the first message after 22 us is
never used, and the timer ends 21 to 22 us after the down because its first
microsecond tick can come at any phase. The margin over the 20 us detection
bound is therefore 1 us, not 2 us.

The chapter describes a bypass that adds the word being written to the
occupancy read by the link choice. The distributor has no bypass. It waits
for five settled cycles instead, and four would be enough, because the free
count in the buffer already includes the word written in the same cycle.
Planted fault 1 places after three cycles and overwrites a retained word,
and a one-off run of the two-link model with four cycles passed (9,265,493
states, 28 s). That run is not part of `make model`.

Planted fault 6 cannot change the outcome in the distributor. The framer never requests while a link drains or replays, and the replay engine
has data only while its link replays, so the two sources never follow each
other without a cycle of no request, which already restarts the count.
Planted fault 7 is harmless at these sizes because the choice is at most
three cycles old, and a link lost in that time is still draining, which
waits for the packet placed into it and replays it.

## Faults in the check and the models during this update

A model without a start state explores no state and still prints `No error
found`, so `model/check.sh` now fails a run with no state explored. A model
that did not build left no result line and is now recorded as a failure.
Both were seen to fail on a small bad model.

The first pipeline model of this update read the committed pointer after
the store of the same cycle, so planted fault 2 was not caught. The replay
start now takes the free and committed pointers as they stood at the start
of the cycle. The first TX_FAULT version let a fault clear before the camera
had seen the pin, and a packet domain reset then brought back a link that
had never been taken down, which is no holdoff case. The first armed run
deadlocked because a transmitter fault that the grabber saw only after the
uplink was cut slipped past the rule that keeps a second fault out of an
uplink outage. A loss that the grabber has not yet seen now counts as
unreported there.

## Cut down to run under five minutes

| Run | States | Time | Result |
|---|---|---|---|
| message model, both TX_FAULT and link domain resets, fix armed | 26.1 M | 299 s to 417 s | cut, past the limit under load |
| message model, TX_FAULT without link domain resets | 13.7 M | 102 s | kept as `messages_armed_tx` |
| message model, link domain resets without TX_FAULT | 14.9 M | 102 s to 114 s | kept as `messages_armed` |
| pipeline model, three links, three packets, two losses | over 44 M | stopped after 225 s with 1.4 M states queued | fail |
| the same with buffers of three words | over 52.7 M | cut at 300 s | fail |
| pipeline model, three links, two packets, two losses | 5.2 M | 20 s | kept as `pipeline` |
| pipeline model, two links, three packets, two losses | 9.9 M | 31 s | kept as `pipeline_two_links` |
| previous message model, one-message holdoff | 13.5 M | 85 s | replaced |
| previous pipeline model, one word a cycle | 22.1 M | 97 s | replaced |

No run injects TX_FAULT together with a link domain reset. The three-link
pipeline run has two packets, so its buffers never fill, and planted fault 1
is caught only in the two-link run, where every packet and replay goes to
the one link left.

## What the models leave out

The message model has no time. The TX_FAULT pin is taken as seen at the
fault, so a pin that rises late or never looks like a cut fiber until then.
A disable in `LINK_CONTROL` is not modelled, and it is a camera-side cause
like TX_FAULT. Only one status message is in flight at a time. A second
fault on another link while the uplink is down, or before a loss has been
reported, is still not injected, and a transmitter fault that the grabber
has not yet seen counts as such a loss.

The pipeline model stores a word in the cycle in which the writer issues
it. The distributor's write register and the three cycles it waits for the
committed pointer to settle are folded into that, so a replay starts once no
packet is being written into the lost link. The link domain flushes as soon
as it sees the down, with no 24-cycle quiet count. The free pointer is
frozen in the cycle of the loss, while the freeze register takes effect two
packet cycles later, which is safe because no flushed pointer can cross
before the use level has crossed and the transmitter has been idle for 24
link cycles. A buffer holds four words and a packet at most two, so the
fifo limit of seven words never binds. The frame boundary, the no-link-up
case and the status messages are left to the message model.

The test cases in `tests/cases/link_*.txt` and their testbench translations
were not run here.

## Counterexamples of the first models

**Stale lock report after a link domain reset.** The message model stopped
with `write of out-of-range value into epoch`. After the reset the camera
still held the status from before it, so link 2 joined at once while the
grabber had no lock. The next message took it down again, which flushed a
second time and would drop a second frame. The fix is the holdoff in the
detection rules, and a packet domain reset obeys it as well. Planted fault 8
(7 in the first model) keeps the old behaviour. Test `link_reset_stale_status`.

**Epoch skipped.** `Assertion failed: packet from an epoch not yet opened`
after a link domain reset and a packet domain reset with no packet between
them. The grabber had been required to see every epoch. It now accepts any
newer epoch. Test `link_epoch_skip`.

**Stale up acknowledgement.** The pipeline model deadlocked when link 2 was
lost with an empty buffer. It reached ready before the link domain had seen
the down, its old up acknowledgement let a new packet in, and the late flush
discarded that packet. Rejoin now waits for the down acknowledgement and
then for the up. Planted fault 4. Test `link_rejoin_empty`.

**Flush before the replay starts.** The pipeline model deadlocked when link
1 was lost while a packet was still being written elsewhere. The link domain
flushed link 1 first, the packet domain sampled the new free pointer, and
the replay began past a packet that was never delivered. The free pointer of
a lost link is now held from the loss until its replay ends. Planted fault
5. Test `link_flush_before_replay`.

Two traces were faults of the models rather than of the protocol. The
pipeline model freed packets sent after a cut, which the detection bound
rules out, and the message model handled a status message in two steps, so
a loss report could be dropped between them. Both were corrected and the
assumption is stated in the protocol chapter.

### Faults in the first check

A verifier given no model runs zero states and exits with status 0, so
`model/check.sh` passes a run only on the text `No error found` and fails on
a missing summary. Planted faults 1 to 3 of the pipeline model were not
caught at first. The model stored the word before choosing the next link,
which made the bypass one word too pessimistic. Fault 2 first moved the end
pointer of a replay that could only start after the write had ended, so it
changed nothing. A blocked step fired without changing the state, which
`stuck` deadlock detection misses. The choice now reads the table as
registered, fault 2 lets the replay start at once, and both models run with
`stuttering` detection and an end step that toggles a bit.

| Run | States | Time | Result |
|---|---|---|---|
| message model with a liveness property, first version | 36.0 M | cut at 300 s in the liveness proof | fail |
| message model, wire removed, retention in order, plant freeze | 13.5 M | 30 to 94 s | pass |
| pipeline model, four packets | over 74 M | cut at 300 s | fail |
| pipeline model, three packets | 22.1 M | 51 to 95 s | pass |
