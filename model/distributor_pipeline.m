const
  LINKS: 3;
  DEPTH: 4;
  PACKETS: 2;
  LONGEST: 2;
  LOSSES: 2;
  SETTLE: 5;
  LATENCY: 4;
  FIFO_LIMIT: 7;

  -- 0 is the design, and each other value plants one known fault:
  -- 1 a packet is placed after three settled cycles, on free counts without its predecessor's last word
  -- 2 replay starts at once and leaves out the packet being written into the lost link
  -- 3 the flush of a down link leaves its retained words in place
  -- 4 a flushed link rejoins without the down and up acknowledgements
  -- 5 the free pointer of a lost link is still sampled until its replay starts
  -- 6 the settle count is kept when the source changes between framer and replay
  -- 7 a packet is placed without checking that the chosen link is still up
  -- 6 and 7 change nothing that these sizes can reach
  BROKEN: 0;

type
  link_t: 0..LINKS-1;
  address_t: 0..DEPTH-1;
  pointer_t: 0..2*DEPTH-1;
  distance_t: 0..2*DEPTH;
  packet_t: 0..PACKETS-1;
  count_t: 0..PACKETS;
  length_t: 1..LONGEST;
  index_t: 0..LONGEST-1;
  choice_t: 0..LINKS;
  stage_t: 0..LATENCY-1;
  state_t: enum { UP, DRAIN, REPLAY, FLUSH, READY };

  word_t: record
    id: packet_t;
    index: index_t;
    first: boolean;
    last: boolean;
  end;

  table_t: record
    state: state_t;
    write: pointer_t;
    commit: pointer_t;
    free_seen: pointer_t;
    read: pointer_t;
    free: pointer_t;
    commit_seen: pointer_t;
    down_seen: boolean;
    up_seen: boolean;
    sending: boolean;
    memory: array [address_t] of word_t;
  end;

  receiver_t: record
    active: boolean;
    id: packet_t;
    next: index_t;
  end;

var
  link: array [link_t] of table_t;
  receiver: array [link_t] of receiver_t;
  cut: array [link_t] of boolean;
  losses: 0..LOSSES;

  -- framer
  next_id: count_t;
  length: array [packet_t] of length_t;
  offered: boolean;

  -- link choice, three register stages behind the free counts
  free_words: array [link_t] of distance_t;
  eligible: array [link_t] of boolean;
  free_copy: array [link_t] of distance_t;
  choice_early: choice_t;
  choice: choice_t;
  settle: 0..SETTLE;
  source_seen: boolean;

  -- writer
  writing: boolean;
  writing_replay: boolean;
  target: link_t;
  id: packet_t;
  index: index_t;

  -- replay engine, with reads in flight and a fifo of words read ahead
  start_found: boolean;
  start_link: link_t;
  engine_active: boolean;
  source: link_t;
  issue: pointer_t;
  stop: pointer_t;
  inflight: array [stage_t] of boolean;
  arrived: pointer_t;
  popped: pointer_t;

  delivered: array [packet_t] of boolean;
  idle: boolean;

function used(pointer: pointer_t; base: pointer_t): distance_t;
begin
  return (pointer + 2*DEPTH - base) % (2*DEPTH);
end;

function step(pointer: pointer_t): pointer_t;
begin
  return (pointer + 1) % (2*DEPTH);
end;

-- most free space among eligible links, lowest index on a tie, LINKS if none
function best(): choice_t;
var winner: choice_t;
begin
  winner := LINKS;
  for k: link_t do
    if eligible[k] then
      if winner = LINKS then
        winner := k;
      elsif free_copy[k] > free_copy[winner] then
        winner := k;
      endif;
    endif;
  end;
  return winner;
end;

procedure store(k: link_t; w: word_t);
begin
  assert used(link[k].write, link[k].free) < DEPTH "word overwritten before it was freed";
  assert !engine_active | k != source "write into a link being replayed";
  link[k].memory[link[k].write % DEPTH] := w;
  link[k].write := step(link[k].write);
  if w.last then link[k].commit := link[k].write; endif;
end;

function fifo_empty(): boolean;
begin
  return !engine_active | popped = arrived;
end;

function reads_pending(): boolean;
begin
  return exists i: stage_t do inflight[i] end;
end;

procedure clear_choice();
begin
  for k: link_t do
    free_words[k] := 0;
    eligible[k] := false;
    free_copy[k] := 0;
  end;
  choice_early := LINKS;
  choice := LINKS;
end;

startstate
begin
  for k: link_t do
    link[k].state := UP;
    link[k].write := 0;
    link[k].commit := 0;
    link[k].free_seen := 0;
    link[k].read := 0;
    link[k].free := 0;
    link[k].commit_seen := 0;
    link[k].down_seen := false;
    link[k].up_seen := true;
    link[k].sending := false;
    for a: address_t do undefine link[k].memory[a]; end;
    receiver[k].active := false;
    undefine receiver[k].id;
    undefine receiver[k].next;
    cut[k] := false;
  end;
  losses := 0;
  idle := false;
  next_id := 0;
  offered := false;
  for p: packet_t do undefine length[p]; delivered[p] := false; end;
  clear_choice();
  settle := 0;
  source_seen := false;
  writing := false;
  writing_replay := false;
  undefine target;
  undefine id;
  undefine index;
  start_found := false;
  undefine start_link;
  engine_active := false;
  undefine source;
  undefine issue;
  undefine stop;
  for i: stage_t do inflight[i] := false; end;
  undefine arrived;
  undefine popped;
end;

-- one packet clock cycle. every value is first taken from the registers as
-- they stand, then every register is written.
ruleset new_length: length_t do
  rule "packet clock"
    (new_length = 1 | (!offered & next_id < PACKETS))
    & (writing | engine_active | start_found | offered | next_id < PACKETS
       | exists k: link_t do link[k].state = DRAIN | link[k].state = REPLAY end)
  ==>
  var w: word_t;
      any_draining: boolean;
      empty: boolean;
      source_replay: boolean;
      request: boolean;
      required: length_t;
      limit: 0..SETTLE;
      place: boolean;
      chosen: choice_t;
      was_writing: boolean;
      issue_now: boolean;
      finish: boolean;
      engine_start: boolean;
      found: choice_t;
      start_free: pointer_t;
      start_commit: pointer_t;
      next_free: array [link_t] of distance_t;
      next_eligible: array [link_t] of boolean;
      next_early: choice_t;
  begin
    -- framer offers its next packet once the previous one is written
    if !offered & next_id < PACKETS & (!writing | writing_replay) then
      length[next_id] := new_length;
      offered := true;
    endif;

    -- sources
    any_draining := exists k: link_t do link[k].state = DRAIN | link[k].state = REPLAY end;
    empty := fifo_empty();
    source_replay := false;
    if !empty then
      source_replay := link[source].memory[popped % DEPTH].first;
      assert writing | source_replay "replay word outside a packet";
    endif;
    request := source_replay | (offered & !any_draining);
    required := LONGEST;
    if !source_replay & offered then required := length[next_id]; endif;

    -- placement on the registered choice
    limit := SETTLE;
    if BROKEN = 1 then limit := 3; endif;
    place := false;
    chosen := choice;
    was_writing := writing;
    if !writing & request & settle >= limit & choice != LINKS then
      place := link[choice].state = UP | BROKEN = 7;
    endif;

    -- replay engine
    issue_now := false;
    finish := false;
    if engine_active then
      issue_now := issue != stop & used(issue, popped) < FIFO_LIMIT;
      finish := issue = stop & !reads_pending() & empty & !(writing & writing_replay);
    endif;
    engine_start := false;
    if !engine_active & start_found then
      engine_start := link[start_link].state = DRAIN
                      & (BROKEN = 2 | !(writing & target = start_link));
      start_free := link[start_link].free_seen;
      start_commit := link[start_link].commit;
    endif;
    found := LINKS;
    for k: link_t do
      if found = LINKS & link[k].state = DRAIN & (BROKEN = 2 | !(writing & target = k)) then
        found := k;
      endif;
    end;

    -- choice pipeline
    for k: link_t do
      next_free[k] := DEPTH - used(link[k].write, link[k].free_seen);
      next_eligible[k] := link[k].state = UP & free_words[k] >= required;
    end;
    next_early := best();
    choice := choice_early;
    choice_early := next_early;
    for k: link_t do
      free_copy[k] := free_words[k];
      eligible[k] := next_eligible[k];
      free_words[k] := next_free[k];
    end;

    -- settle count
    if !writing then
      if !request | (source_replay != source_seen & BROKEN != 6) then
        settle := 0;
      elsif settle < SETTLE then
        settle := settle + 1;
      endif;
    endif;
    source_seen := source_replay;

    -- writer
    if !writing then
      if place then
        writing := true;
        writing_replay := source_replay;
        target := chosen;
        if !source_replay then
          id := next_id;
          index := 0;
          next_id := next_id + 1;
          offered := false;
        endif;
      endif;
    elsif writing_replay then
      if !empty then
        w := link[source].memory[popped % DEPTH];
        store(target, w);
        popped := step(popped);
        if w.last then
          writing := false;
          writing_replay := false;
          undefine target;
        endif;
      endif;
    else
      w.id := id;
      w.index := index;
      w.first := index = 0;
      w.last := index + 1 = length[id];
      store(target, w);
      if w.last then
        writing := false;
        undefine target;
        undefine id;
        undefine index;
      else
        index := index + 1;
      endif;
    endif;

    -- reads in flight, then the fifo
    if engine_active then
      if inflight[LATENCY-1] then arrived := step(arrived); endif;
      for i: stage_t do
        if LATENCY-1-i > 0 then inflight[LATENCY-1-i] := inflight[LATENCY-2-i]; endif;
      end;
      inflight[0] := issue_now;
      if issue_now then issue := step(issue); endif;
    endif;

    if finish then
      link[source].state := FLUSH;
      engine_active := false;
      undefine source;
      undefine issue;
      undefine stop;
      undefine arrived;
      undefine popped;
    elsif engine_start then
      assert start_free = start_commit | link[start_link].memory[start_free % DEPTH].first
        "replay starts inside a packet";
      engine_active := true;
      source := start_link;
      issue := start_free;
      stop := start_commit;
      arrived := issue;
      popped := issue;
      link[start_link].state := REPLAY;
    endif;

    start_found := found != LINKS;
    if found != LINKS then start_link := found; else undefine start_link; endif;

    -- registers that no later cycle can read are cleared, so that the
    -- states do not multiply while the writer is busy or nothing waits
    if writing then settle := 0; endif;
    if writing | (!was_writing & !request) then clear_choice(); endif;
  end;
end;

ruleset k: link_t do

  rule "link lost"
    losses < LOSSES & link[k].state = UP
    & exists j: link_t do j != k & link[j].state = UP end
  ==>
  begin
    losses := losses + 1;
    cut[k] := true;
    cover "second loss during a replay" engine_active | LINKS < 3;
    receiver[k].active := false;
    undefine receiver[k].id;
    undefine receiver[k].next;
    link[k].state := DRAIN;
  end;

  -- pointer crossings, each a held value through a handshake
  rule "commit crosses"
    link[k].commit_seen != link[k].commit
  ==>
  begin
    link[k].commit_seen := link[k].commit;
  end;

  -- the free pointer of a lost link is held from the loss until its replay
  -- ends. the flush frees the buffer, and a later sample would start the
  -- replay past packets that were never delivered.
  rule "free crosses"
    link[k].free_seen != link[k].free
    & (BROKEN = 5 | (link[k].state != DRAIN & link[k].state != REPLAY))
  ==>
  begin
    link[k].free_seen := link[k].free;
  end;

  rule "down crosses"
    link[k].down_seen != (link[k].state != UP & link[k].state != READY)
  ==>
  begin
    link[k].down_seen := link[k].state != UP & link[k].state != READY;
  end;

  -- link transmitter, which finishes a packet it has begun
  rule "transmit word"
    link[k].read != link[k].commit_seen & (link[k].sending | !link[k].down_seen)
  ==>
  var w: word_t;
  begin
    w := link[k].memory[link[k].read % DEPTH];
    link[k].read := step(link[k].read);
    link[k].sending := !w.last;
    if !cut[k] then
      if w.first then
        assert !receiver[k].active "packet cut short";
        assert w.index = 0 "first mark inside a packet";
        receiver[k].active := true;
        receiver[k].id := w.id;
        receiver[k].next := 0;
      endif;
      assert receiver[k].active & w.id = receiver[k].id & w.index = receiver[k].next
        "word out of place";
      if w.last then
        assert w.index + 1 = length[w.id] "packet of the wrong length";
        delivered[w.id] := true;
        receiver[k].active := false;
        undefine receiver[k].id;
        undefine receiver[k].next;
      else
        receiver[k].next := w.index + 1;
      endif;
    endif;
  end;

  -- retention of the oldest sent packet ends. a packet sent after the cut
  -- is never released, because detection is faster than the retention.
  rule "retention ends"
    !cut[k] & !link[k].down_seen & link[k].free != link[k].read
    & (link[k].memory[link[k].free % DEPTH].last
       | step(link[k].free) != link[k].read)
  ==>
  begin
    if link[k].memory[link[k].free % DEPTH].last then
      link[k].free := step(link[k].free);
    else
      link[k].free := step(step(link[k].free));
    endif;
  end;

  -- a down link, once idle, drops everything the packet domain has committed
  rule "flush"
    link[k].down_seen & !link[k].sending
    & (link[k].read != link[k].commit_seen
       | (link[k].free != link[k].commit_seen & BROKEN != 3))
  ==>
  begin
    link[k].read := link[k].commit_seen;
    if BROKEN != 3 then link[k].free := link[k].commit_seen; endif;
  end;

  -- the acknowledgement is a level, so an up seen before the loss would
  -- let new packets into a buffer that is still being flushed. rejoin waits
  -- for the down to be acknowledged, then for the up.
  rule "rejoin"
    link[k].state = FLUSH & link[k].free_seen = link[k].write
    & (!link[k].up_seen | BROKEN = 4)
  ==>
  begin
    if BROKEN = 4 then
      link[k].state := UP;
    else
      link[k].state := READY;
    endif;
  end;

  rule "up acknowledged"
    link[k].state = READY & link[k].up_seen
  ==>
  begin
    cut[k] := false;
    cover "lost link back in use" true;
    link[k].state := UP;
  end;

  rule "up crosses back"
    link[k].up_seen != !link[k].down_seen
  ==>
  begin
    link[k].up_seen := !link[k].down_seen;
  end;

end;

rule "done"
  next_id = PACKETS & !writing & !engine_active
  & forall k: link_t do link[k].state = UP end
  & forall p: packet_t do delivered[p] end
==>
begin
  idle := !idle;
end;

