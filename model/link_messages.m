const
  LINKS: 3;
  DEPTH: 2;
  FRAMES: 2;
  PACKETS: 2;
  FAULTS: 2;
  EPOCHS: 3;
  MASKS: 8;

  -- 0 is the design, and each other value plants one known fault:
  -- 1 retention ends before a lost packet is detected
  -- 2 uplink symbol loss and LOS leave link 0 up
  -- 3 no handling of the no-link-up case
  -- 4 grabber removes duplicates by sequence number alone
  -- 5 grabber reports only the present block lock, not a loss since the last report
  -- 6 a ready link joins at once, in mid-frame
  -- 7 one-message holdoff, which the first report after the down clears whatever the timer
  -- 8 no holdoff, so a lock report older than the loss brings a link back
  BROKEN: 0;

  -- the distributor arms the holdoff only when it takes a link down (false, as
  -- built), or also on a loss the camera causes on a link that is not in use
  ARM_ON_CAUSE: true;

  -- both together run past five minutes, so each run injects one of them
  TX_FAULTS: false;
  LINK_RESETS: true;

type
  link_t: 0..LINKS-1;
  slot_t: 0..DEPTH-1;
  fill_t: 0..DEPTH;
  epoch_t: 0..EPOCHS-1;
  seq_t: 0..FRAMES*PACKETS;
  count_t: 0..FRAMES*PACKETS+1;
  frame_t: 0..FRAMES;
  index_t: 0..PACKETS-1;
  fault_count_t: 0..FAULTS;
  state_t: enum { UP, REPLAY, DOWN, READY };
  unseen_t: enum { NONE, TIMED, UNTIMED };

  packet_t: record
    epoch: epoch_t;
    seq: seq_t;
  end;

  entry_t: record
    packet: packet_t;
    sent: boolean;
    arrived: boolean;
  end;

  link_table_t: record
    state: state_t;
    fill: fill_t;
    entry: array [slot_t] of entry_t;
  end;

var
  link: array [link_t] of link_table_t;

  -- plant
  fiber: array [link_t] of boolean;
  tx_fault: array [link_t] of boolean;
  uplink_fiber: boolean;
  faults: fault_count_t;
  frozen: boolean;

  -- uplink and link status
  symbol_lock: boolean;
  status_fresh: boolean;
  reported: array [link_t] of boolean;
  stale_report: array [link_t] of boolean;
  holdoff: array [link_t] of boolean;
  status_full: boolean;
  status: array [link_t] of boolean;
  status_stale: array [link_t] of boolean;

  -- camera
  epoch: epoch_t;
  seq: count_t;
  frame: frame_t;
  index: index_t;
  event_pending: boolean;

  -- grabber
  locked: array [link_t] of boolean;
  lost: array [link_t] of boolean;
  unseen: array [link_t] of unseen_t;
  grabber_epoch: epoch_t;
  next: count_t;
  held: array [seq_t] of boolean;

  replayed: array [epoch_t] of array [seq_t] of boolean;
  uplink_only: boolean;
  idle: boolean;

function bit(mask: 0..MASKS-1; k: link_t): boolean;
var rest: 0..MASKS-1;
begin
  rest := mask;
  for j: link_t do
    if j < k then rest := rest / 2; endif;
  end;
  return rest % 2 = 1;
end;

function any_up(): boolean;
begin
  return exists k: link_t do link[k].state = UP end;
end;

function healthy(k: link_t): boolean;
begin
  return fiber[k] & !tx_fault[k] & (k != 0 | uplink_fiber);
end;

function broken_links(): 0..LINKS;
var n: 0..LINKS;
begin
  n := 0;
  for k: link_t do
    if !healthy(k) then n := n + 1; endif;
  end;
  return n;
end;

function holds(k: link_t; p: packet_t): boolean;
begin
  return exists i: slot_t do
    i < link[k].fill & link[k].entry[i].packet.epoch = p.epoch
      & link[k].entry[i].packet.seq = p.seq
  end;
end;

-- link with the most free space, lowest index on a tie
function choose(include_ready: boolean; except: 0..LINKS): 0..LINKS;
var best: 0..LINKS;
begin
  best := LINKS;
  for k: link_t do
    if k != except & link[k].fill < DEPTH
       & (link[k].state = UP | (include_ready & link[k].state = READY)) then
      if best = LINKS then
        best := k;
      elsif link[k].fill < link[best].fill then
        best := k;
      endif;
    endif;
  end;
  return best;
end;

-- a loss that the camera has not yet been told of
function unreported(j: link_t): boolean;
begin
  return link[j].state = UP
         & (!locked[j] | lost[j] | unseen[j] != NONE | (status_full & !status[j]));
end;

function finished(): boolean;
begin
  return frame = FRAMES & !event_pending
         & (seq = 0 | (grabber_epoch = epoch & next = seq));
end;

procedure clear_link(k: link_t);
begin
  link[k].fill := 0;
  for i: slot_t do undefine link[k].entry[i]; end;
end;

procedure remove_entry(k: link_t; i: slot_t);
begin
  for j: slot_t do
    if j >= i & j + 1 < link[k].fill then
      link[k].entry[j] := link[k].entry[j + 1];
    endif;
  end;
  link[k].fill := link[k].fill - 1;
  undefine link[k].entry[link[k].fill];
end;

procedure append(k: link_t; p: packet_t);
begin
  assert link[k].fill < DEPTH "write into a full link buffer";
  assert !holds(k, p) "link buffer already holds the packet";
  link[k].entry[link[k].fill].packet := p;
  link[k].entry[link[k].fill].sent := false;
  link[k].entry[link[k].fill].arrived := false;
  link[k].fill := link[k].fill + 1;
end;

procedure join(k: link_t; at_once: boolean);
begin
  assert index = 0 | at_once "link joined in mid-frame";
  cover "link joins at a frame boundary" !at_once;
  cover "first link back joins at once" at_once;
  if k = 0 & uplink_only then
    cover "link 0 joins after a receive fault" true;
    uplink_only := false;
  endif;
  link[k].state := UP;
end;

-- no link up: drop the frame in flight, flush every buffer, open a new epoch
procedure flush_all();
begin
  cover "no link up" true;
  for k: link_t do
    clear_link(k);
    link[k].state := DOWN;
  end;
  if index != 0 then
    frame := frame + 1;
    index := 0;
  endif;
  epoch := epoch + 1;
  seq := 0;
  event_pending := true;
end;

-- the holdoff timer starts at or after the loss, and it runs longer than
-- the grabber may take to see that loss
procedure arm_holdoff(k: link_t);
begin
  if BROKEN != 8 then holdoff[k] := true; endif;
  if unseen[k] != NONE then unseen[k] := TIMED; endif;
  if status_fresh then
    reported[k] := false;
    stale_report[k] := false;
  endif;
end;

-- a state change without the checks for no link up
procedure leave(k: link_t);
begin
  if link[k].state = UP | link[k].state = READY then
    arm_holdoff(k);
    if link[k].state = UP & link[k].fill > 0 then
      cover "second loss during a replay"
        exists j: link_t do link[j].state = REPLAY end;
      link[k].state := REPLAY;
    else
      link[k].state := DOWN;
      clear_link(k);
    endif;
  endif;
end;

procedure no_link_check();
begin
  if BROKEN != 3 & !any_up() then
    if exists j: link_t do link[j].state = READY end then
      for j: link_t do
        if link[j].state = READY then join(j, true); endif;
      end;
    else
      flush_all();
    endif;
  endif;
end;

procedure take_down(k: link_t);
var was_up: boolean;
begin
  was_up := link[k].state = UP;
  leave(k);
  if was_up then no_link_check(); endif;
end;

-- the camera has caused a loss, or seen TX_FAULT, and every lock report
-- from before it is stale. the grabber sees the loss up to 20 us later.
procedure camera_knows(k: link_t);
begin
  if locked[k] then unseen[k] := UNTIMED; endif;
  if status_fresh & reported[k] then stale_report[k] := true; endif;
  if status_full & status[k] then status_stale[k] := true; endif;
  if ARM_ON_CAUSE then arm_holdoff(k); endif;
end;

procedure grabber_loses(k: link_t);
begin
  locked[k] := false;
  lost[k] := true;
  unseen[k] := NONE;
end;

procedure deliver();
begin
  while next <= FRAMES*PACKETS & held[next] do
    held[next] := false;
    next := next + 1;
  end;
end;

procedure receive(p: packet_t);
begin
  if p.epoch > grabber_epoch then
    grabber_epoch := p.epoch;
    cover "grabber opens a new epoch" true;
    if BROKEN != 4 then
      next := 0;
      for s: seq_t do held[s] := false; end;
    endif;
  endif;

  if p.epoch = grabber_epoch then
    if p.seq < next | held[p.seq] then
      assert replayed[p.epoch][p.seq] "duplicate of a packet never replayed";
      cover "duplicate removed" true;
    else
      cover "replayed copy delivered" replayed[p.epoch][p.seq];
      held[p.seq] := true;
      deliver();
    endif;
  endif;
end;

startstate
begin
  for k: link_t do
    link[k].state := UP;
    clear_link(k);
    fiber[k] := true;
    tx_fault[k] := false;
    reported[k] := true;
    stale_report[k] := false;
    holdoff[k] := false;
    locked[k] := true;
    lost[k] := false;
    unseen[k] := NONE;
    undefine status[k];
    undefine status_stale[k];
  end;
  uplink_fiber := true;
  uplink_only := false;
  idle := false;
  faults := 0;
  frozen := false;
  symbol_lock := true;
  status_fresh := true;
  status_full := false;
  epoch := 0;
  seq := 0;
  frame := 0;
  index := 0;
  event_pending := false;
  grabber_epoch := 0;
  next := 0;
  for s: seq_t do held[s] := false; end;
  for e: epoch_t do
    for s: seq_t do replayed[e][s] := false; end;
  end;
end;

-- framer and link choice

rule "write packet"
  (frame < FRAMES | event_pending)
  & !(exists k: link_t do link[k].state = REPLAY end)
  & choose(!event_pending & index = 0, LINKS) != LINKS
==>
var k: link_t;
    p: packet_t;
begin
  if !event_pending & index = 0 then
    for j: link_t do
      if link[j].state = READY then join(j, false); endif;
    end;
  endif;
  k := choose(false, LINKS);
  p.epoch := epoch;
  p.seq := seq;
  append(k, p);
  seq := seq + 1;
  if event_pending then
    event_pending := false;
  elsif index = PACKETS - 1 then
    index := 0;
    frame := frame + 1;
  else
    index := index + 1;
  endif;
end;

-- replay of the lowest down link, oldest packet first

rule "replay packet"
  exists k: link_t do
    link[k].state = REPLAY
    & !(exists j: link_t do j < k & link[j].state = REPLAY end)
    & choose(false, k) != LINKS
  end
==>
var source: 0..LINKS;
    target: 0..LINKS;
begin
  source := LINKS;
  for k: link_t do
    if source = LINKS & link[k].state = REPLAY then source := k; endif;
  end;
  target := choose(false, source);
  if target != LINKS then
    replayed[link[source].entry[0].packet.epoch][link[source].entry[0].packet.seq] := true;
    append(target, link[source].entry[0].packet);
    remove_entry(source, 0);
    if link[source].fill = 0 then
      link[source].state := DOWN;
    endif;
  endif;
end;

ruleset k: link_t do

  -- a packet sent into a cut fiber, or to a receiver without block lock, is lost
  rule "transmit"
    link[k].state = UP & !tx_fault[k]
    & exists i: slot_t do i < link[k].fill & !link[k].entry[i].sent end
  ==>
  var i: slot_t;
  begin
    i := 0;
    while link[k].entry[i].sent do i := i + 1; end;
    link[k].entry[i].sent := true;
    if fiber[k] & locked[k] then
      link[k].entry[i].arrived := true;
      receive(link[k].entry[i].packet);
    endif;
  end;

  -- retention frees packets in the order they were sent. a lost packet is
  -- never freed while its link is up, because every counted detection path
  -- is shorter than the retention.
  rule "release"
    link[k].fill > 0 & link[k].state = UP & link[k].entry[0].sent
    & (link[k].entry[0].arrived | BROKEN = 1)
  ==>
  begin
    remove_entry(k, 0);
  end;

  rule "grabber locks"
    !locked[k] & fiber[k] & !tx_fault[k]
  ==>
  begin
    locked[k] := true;
  end;

  rule "grabber sees the loss"
    unseen[k] != NONE
  ==>
  begin
    grabber_loses(k);
  end;

  rule "link ready"
    link[k].state = DOWN & status_fresh & reported[k] & !holdoff[k] & !tx_fault[k]
  ==>
  begin
    assert !stale_report[k] "link brought back by a lock report from before its loss";
    link[k].state := READY;
    if !any_up() | BROKEN = 6 then join(k, !any_up()); endif;
  end;

  -- faults

  rule "cut cord"
    !frozen & faults < FAULTS & fiber[k]
    & uplink_fiber & symbol_lock
    & (k != 0 | forall j: link_t do !unreported(j) end)
  ==>
  begin
    faults := faults + 1;
    fiber[k] := false;
    grabber_loses(k);
    if k = 0 then
      uplink_fiber := false;
      status_full := false;
      for j: link_t do undefine status[j]; undefine status_stale[j]; end;
    endif;
  end;

  rule "tx fault"
    TX_FAULTS & !frozen & faults < FAULTS & !tx_fault[k] & uplink_fiber & symbol_lock
  ==>
  begin
    faults := faults + 1;
    tx_fault[k] := true;
    camera_knows(k);
    cover "tx fault declares a link down" link[k].state = UP | link[k].state = READY;
    cover "tx fault on a link not in use" link[k].state = REPLAY | link[k].state = DOWN;
    take_down(k);
  end;

  rule "mend cord"
    !frozen & !fiber[k]
  ==>
  begin
    fiber[k] := true;
    if k = 0 then uplink_fiber := true; endif;
  end;

  rule "tx fault clears"
    !frozen & tx_fault[k]
  ==>
  begin
    tx_fault[k] := false;
  end;

end;

-- uplink

rule "cut uplink fiber"
  !frozen & faults < FAULTS & uplink_fiber
  & forall j: link_t do !unreported(j) end
==>
begin
  faults := faults + 1;
  uplink_fiber := false;
  uplink_only := true;
  status_full := false;
  for j: link_t do undefine status[j]; undefine status_stale[j]; end;
end;

rule "mend uplink fiber"
  !frozen & !uplink_fiber & fiber[0]
==>
begin
  uplink_fiber := true;
end;

rule "symbol lock lost"
  symbol_lock & !uplink_fiber
==>
begin
  symbol_lock := false;
  status_fresh := false;
  for j: link_t do undefine reported[j]; undefine stale_report[j]; end;
  if BROKEN != 2 then take_down(0); endif;
end;

rule "symbol lock gained"
  !symbol_lock & uplink_fiber
==>
begin
  symbol_lock := true;
end;

-- only a report that tells the camera something new is modelled, so the
-- state graph has no idle cycles and a stalled stream ends in a deadlock.
rule "grabber sends status"
  uplink_fiber & !status_full
  & (!status_fresh
     | exists j: link_t do holdoff[j] | lost[j] | locked[j] != reported[j] end)
==>
begin
  status_full := true;
  for j: link_t do
    status[j] := locked[j] & (!lost[j] | BROKEN = 5);
    status_stale[j] := status[j] & unseen[j] != NONE;
    lost[j] := false;
  end;
end;

-- the holdoff timer takes 21 to 22 us, and a loss that the camera caused at
-- or before its start has been seen by the grabber when it ends. the message
-- chooses which timers have ended before it arrives.
ruleset ended: 0..MASKS-1 do
  rule "status arrives"
    status_full
    & forall j: link_t do !bit(ended, j) | (holdoff[j] & unseen[j] != TIMED) end
  ==>
  var report_lost: array [link_t] of boolean;
      left: boolean;
  begin
    -- every report until the timer has ended, and the first one after, is ignored
    if symbol_lock then
      for j: link_t do
        if holdoff[j] then
          if bit(ended, j) | BROKEN = 7 then holdoff[j] := false; endif;
          reported[j] := false;
          stale_report[j] := false;
          report_lost[j] := false;
        else
          reported[j] := status[j];
          stale_report[j] := status_stale[j];
          report_lost[j] := !status[j];
        endif;
      end;
      status_fresh := true;
      left := false;
      for j: link_t do
        if report_lost[j] then
          if link[j].state = UP then left := true; endif;
          leave(j);
        endif;
      end;
      if left then no_link_check(); endif;
    endif;
    status_full := false;
    for j: link_t do undefine status[j]; undefine status_stale[j]; end;
  end;
end;

-- domain resets

rule "link domain reset"
  LINK_RESETS & !frozen & faults < FAULTS
==>
var in_use: boolean;
begin
  faults := faults + 1;
  in_use := any_up();
  for j: link_t do camera_knows(j); end;
  for j: link_t do leave(j); end;
  if in_use then flush_all(); endif;
end;

rule "packet domain reset"
  !frozen & faults < FAULTS
==>
begin
  faults := faults + 1;
  for j: link_t do
    clear_link(j);
    if status_fresh & reported[j] & !holdoff[j] & !tx_fault[j] then
      assert !stale_report[j] "link brought back by a lock report from before its loss";
      link[j].state := UP;
    else
      link[j].state := DOWN;
    endif;
  end;
  if index != 0 then
    frame := frame + 1;
    index := 0;
  endif;
  event_pending := false;
  epoch := epoch + 1;
  seq := 0;
end;

-- from here on the plant stays as it is. allowed only with at most one lost
-- link, every other link in use, so the stream must finish without repair.
rule "freeze"
  !frozen & broken_links() <= 1
  & forall j: link_t do !healthy(j) | link[j].state = UP | link[j].state = READY end
==>
begin
  frozen := true;
end;

-- an idle step once the stream is done, so the end is not taken for a deadlock.
-- any other state in which nothing can change is one.
rule "done"
  finished()
==>
begin
  idle := !idle;
  cover "stream finishes in a later epoch" epoch > 0 & seq > 0;
end;

invariant "no hole in the current epoch"
  grabber_epoch != epoch
  | forall s: seq_t do
      s < next | s >= seq | held[s]
      | exists k: link_t do
          exists i: slot_t do
            i < link[k].fill & link[k].entry[i].packet.epoch = epoch
            & link[k].entry[i].packet.seq = s
          end
        end
    end;

