-- USB bridge record stream: candidate and trace records over one word FIFO

const
  NCAND  : 3;   -- candidate and job-end records in a run
  NTRACE : 5;   -- trace records the framer offers
  CWORDS : 3;   -- words of a candidate record
  TWORDS : 3;   -- words of a trace record
  BUF    : 2;   -- candidate buffer, records
  FIFO   : 2;   -- core to usb word FIFO
  QUEUE  : 2;   -- usb side, words taken and not yet accepted
  TMOD   : 4;   -- completed trace count modulus (scaled from 4 bits)
  TLIMIT : 2;   -- incomplete trace records the core may have (scaled from 8)

  -- 0 is the design, and every other value breaks one rule (make model-mutants)
  MUTANT : 0;

type
  cand_t  : 0..NCAND;
  trace_t : 0..NTRACE;
  id_t    : 0..4;
  index_t : 0..2;
  held_t  : 0..3;
  fifo_t  : 0..FIFO;
  queue_t : 0..QUEUE;
  store_t : 0..TLIMIT;
  gray_t  : 0..TMOD-1;
  tally_t : 0..7;

  phase_t : enum { RUN, DOWN, WAIT };
  push_t  : enum { BOUNDARY, CANDIDATE, TRACE, RESEND };

  word_t : record
    trace : boolean;
    id    : id_t;
    index : index_t;
  end;

  -- a word on the pins, driven one or two edges ago
  stage_t : record
    valid   : boolean;
    tracked : boolean;   -- its acceptance still reaches the completion counts
    word    : word_t;
  end;

var
  -- core side
  written     : cand_t;   -- candidate records whole in the buffer
  freed       : cand_t;   -- completions taken
  send_ptr    : cand_t;   -- next candidate record to start
  push        : push_t;
  push_id     : id_t;
  push_next   : index_t;
  framer      : trace_t;  -- next trace record of the shot
  pushed      : gray_t;   -- trace records started, modulo the count
  trace_seen  : gray_t;   -- completed trace count after the synchronizer
  trace_sent  : tally_t;  -- TRACE_SENT
  dropped     : tally_t;  -- USB_DROPPED
  phase       : phase_t;
  down_flag   : boolean;  -- stream reset caught by the core's reset synchronizer
  store       : array [0..TLIMIT-1] of id_t;  -- incomplete trace records, oldest first
  store_count : store_t;
  resend      : boolean;  -- cut trace record still to be pushed again

  -- word FIFO
  fifo       : array [0..FIFO-1] of word_t;
  fifo_count : fifo_t;

  -- usb side, stream state
  stream_up  : boolean;
  queue      : array [0..QUEUE-1] of word_t;
  count      : queue_t;
  sent       : queue_t;
  skip       : held_t;   -- words of the cut record still to drop

  -- usb side, cleared only by the core reset
  flight      : array [0..1] of stage_t;
  txe_low     : boolean;  -- usb_txe_n captured at the last edge
  careful     : boolean;  -- M14 only
  cand_done   : cand_t;
  trace_done  : gray_t;
  held        : held_t;   -- words of the current record at the host
  held_trace  : boolean;
  partial     : boolean;  -- the current record was cut, USB_RESENT counts it at its end

  -- host
  run_open   : boolean;
  run        : word_t;   -- last word of the record being assembled
  host_cand  : cand_t;   -- next candidate record the host expects
  trace_next : trace_t;  -- lowest trace record the host may still take
  trace_got  : tally_t;  -- good trace records received

  -- ghost state
  last_push  : word_t;
  unseen     : tally_t;  -- trace records counted by the core and not seen complete
  cut_record : word_t;   -- record the host had in part at the last release
  replay     : boolean;  -- M1 only: the last trace record is offered again
  replay_id  : id_t;

function modulus() : gray_t;
begin
  -- M7 takes one bit off the count, so it wraps at the in-flight limit
  if MUTANT = 7 then return 2; endif;
  return TMOD;
end;

function store_size() : store_t;
begin
  if MUTANT = 21 then return TLIMIT - 1; endif;
  return TLIMIT;
end;

function words(trace : boolean) : index_t;
begin
  if trace then return TWORDS - 1; endif;
  return CWORDS - 1;
end;

function is_last(word : word_t) : boolean;
begin
  return word.index = words(word.trace);
end;

-- write side of the word FIFO out of reset and not full
function can_push() : boolean;
begin
  if fifo_count = FIFO | !stream_up | phase != RUN then return false; endif;
  -- M8 releases the write side with the usb side, before the core saw the reset
  return MUTANT = 8 | !down_flag;
end;

function idle() : boolean;
begin
  return phase = RUN & !down_flag & stream_up & push = BOUNDARY & !resend
       & send_ptr = written & fifo_count = 0 & count = 0
       & !flight[0].valid & !flight[1].valid
       & freed = cand_done & trace_seen = trace_done;
end;

procedure push_word(trace : boolean; id : id_t; index : index_t);
begin
  if !isundefined(last_push.index) then
    if is_last(last_push) then
      assert index = 0 "words of two records interleaved";
    else
      assert trace = last_push.trace & id = last_push.id & index = last_push.index + 1
        "words of two records interleaved";
    endif;
  endif;
  last_push.trace := trace;
  last_push.id := id;
  last_push.index := index;
  fifo[fifo_count] := last_push;
  fifo_count := fifo_count + 1;
end;

procedure store_pop();
begin
  for i := 1 to TLIMIT - 1 do
    if isundefined(store[i]) then undefine store[i - 1]; else store[i - 1] := store[i]; endif;
  endfor;
  store_count := store_count - 1;
  undefine store[store_count];
end;

procedure store_trace(id : id_t);
begin
  -- M21 keeps one record too few, and the newest overwrites the oldest
  if store_count = store_size() then store_pop(); endif;
  store[store_count] := id;
  store_count := store_count + 1;
end;

procedure deliver(word : word_t);
begin
  if word.trace then
    assert word.id >= trace_next "trace record delivered twice or out of order";
    trace_next := word.id + 1;
    trace_got := trace_got + 1;
  else
    assert word.id = host_cand "candidate record delivered twice or out of order";
    host_cand := host_cand + 1;
  endif;
end;

-- the host takes every word as the next word of a record, with nothing
-- of another record in between
procedure host_receive(word : word_t);
begin
  if run_open then
    assert word.trace = run.trace & word.id = run.id & word.index = run.index + 1
      "words at the host are not whole records back to back";
  else
    assert word.index = 0 "words at the host are not whole records back to back";
  endif;
  if is_last(word) then
    deliver(word);
    run_open := false;
    undefine run;
  else
    run_open := true;
    run := word;
  endif;
end;

procedure complete(word : word_t);
var
  cut    : boolean;
  resent : boolean;
begin
  if !is_last(word) then
    held := held + 1;
    held_trace := word.trace;
    return;
  endif;

  -- USB_RESENT, M20 counts cut candidate records only
  resent := partial & (MUTANT != 20 | !word.trace);
  cut := false;
  if !isundefined(cut_record.id) then
    cut := cut_record.trace = word.trace & cut_record.id = word.id;
  endif;
  assert cut = resent "USB_RESENT does not count each cut record once";
  if cut then undefine cut_record; endif;
  partial := false;

  careful := false;
  held := 0;
  undefine held_trace;
  if word.trace then
    trace_done := (trace_done + 1) % modulus();
  elsif MUTANT != 5 then
    cand_done := cand_done + 1;
  endif;
end;

procedure stream_down();
begin
  stream_up := false;
  down_flag := true;
  undefine fifo;
  fifo_count := 0;
  undefine queue;
  count := 0;
  sent := 0;
  skip := 0;
  -- M6 resets the acceptance tracking with the stream
  if MUTANT = 6 then
    for i : 0..1 do
      if flight[i].valid then flight[i].tracked := false; endif;
    endfor;
  endif;
end;

-- core side

rule "candidate record written into the buffer"
  written < NCAND & written - freed < BUF
==>
begin
  written := written + 1;
end;

rule "core starts a candidate record"
  (push = BOUNDARY | (MUTANT = 4 & push = TRACE))
  & (!resend | MUTANT = 18) & send_ptr < written & can_push()
==>
begin
  push_word(false, send_ptr, 0);
  push := CANDIDATE;
  push_id := send_ptr;
  push_next := 1;
  send_ptr := send_ptr + 1;
end;

rule "core pushes the cut trace record again"
  push = BOUNDARY & resend & can_push()
  & (send_ptr = written | MUTANT != 18)
==>
begin
  push_word(true, store[0], 0);
  push := RESEND;
  push_id := store[0];
  push_next := 1;
  resend := false;
end;

rule "core starts a trace record"
  push = BOUNDARY & !resend
  & (send_ptr = written | MUTANT = 9)
  & (framer < NTRACE | replay)
  & (pushed + modulus() - trace_seen) % modulus() < TLIMIT
  & (can_push() | (MUTANT = 3 & phase = WAIT))
==>
var id : id_t;
begin
  assert send_ptr = written "trace record started while a candidate record waits";
  if replay then
    id := replay_id;
    replay := false;
    undefine replay_id;
  else
    id := framer;
    framer := framer + 1;
  endif;
  -- M11 counts a trace record when its last word is pushed
  if MUTANT != 11 then
    pushed := (pushed + 1) % modulus();
    unseen := unseen + 1;
  endif;
  store_trace(id);
  push := TRACE;
  push_id := id;
  if can_push() then
    push_word(true, id, 0);
    push_next := 1;
  else
    push_next := 0;
  endif;
end;

rule "core pushes a word"
  push != BOUNDARY & can_push()
==>
var trace : boolean;
begin
  trace := push = TRACE | push = RESEND;
  push_word(trace, push_id, push_next);
  if push_next = words(trace) then
    if push = TRACE then
      trace_sent := trace_sent + 1;
      if MUTANT = 11 then
        pushed := (pushed + 1) % modulus();
        unseen := unseen + 1;
      endif;
    endif;
    push := BOUNDARY;
    undefine push_id;
    undefine push_next;
  else
    push_next := push_next + 1;
  endif;
end;

rule "core sees the stream reset"
  down_flag
==>
begin
  down_flag := false;
  phase := DOWN;
  -- the framer finishes a trace record already begun, into the store only
  if push = TRACE then trace_sent := trace_sent + 1; endif;
  push := BOUNDARY;
  undefine push_id;
  undefine push_next;
  resend := false;
  undefine last_push;
end;

rule "core sees the stream back"
  phase = DOWN & stream_up & !down_flag
==>
begin
  phase := WAIT;
end;

-- The cut flag and the count of its words are read here directly. They are
-- final once the stream is released and do not change until the first word
-- after the restart is driven.
rule "core restarts the stream"
  phase = WAIT & !down_flag & freed = cand_done
  & (trace_seen = trace_done | MUTANT = 2)
  & (pushed = trace_done | MUTANT != 10)
==>
var
  open : gray_t;
  keep : store_t;
begin
  open := (pushed + modulus() - trace_seen) % modulus();
  keep := 0;
  if held > 0 & held_trace & MUTANT != 14 then
    assert open > 0 & store_count > 0 "cut trace record not in the store";
    keep := 1;
  endif;

  -- M19 counts the cut trace record as lost as well
  if MUTANT = 19 then
    dropped := dropped + open;
  else
    dropped := dropped + open - keep;
  endif;
  pushed := (trace_seen + keep) % modulus();
  unseen := keep;
  store_count := keep;
  for i := keep to TLIMIT - 1 do undefine store[i]; endfor;
  resend := keep = 1;
  send_ptr := freed;
  phase := RUN;

  -- M1 keeps the last trace record pushed and sends it again
  if MUTANT = 1 & !replay & framer > 0 & open = 0 then
    replay := true;
    replay_id := framer - 1;
  endif;
end;

rule "candidate completion crosses"
  freed < cand_done
==>
begin
  assert host_cand > freed "candidate freed before the host had it whole";
  freed := freed + 1;
end;

rule "trace completion crosses"
  trace_seen != trace_done
==>
begin
  trace_seen := (trace_seen + 1) % modulus();
  if unseen > 0 then unseen := unseen - 1; endif;
  if store_count > 0 then store_pop(); endif;
end;

-- usb side

rule "usb side takes a word from the FIFO"
  stream_up & fifo_count > 0 & count < QUEUE
==>
begin
  -- the first words of a cut record are at the host already
  if skip > 0 then
    skip := skip - 1;
    -- M17 counts the skipped words down in the count of words at the host
    if MUTANT = 17 then held := held - 1; endif;
  else
    queue[count] := fifo[0];
    count := count + 1;
  endif;
  for i := 1 to FIFO - 1 do fifo[i - 1] := fifo[i]; endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

rule "usb reset"
  stream_up
==>
begin
  stream_down();
end;

-- The reset synchronizer holds the stream for two edges, so the word on the
-- pins is resolved before it is released.
rule "usb reset released"
  !stream_up & !flight[0].valid & !flight[1].valid
==>
begin
  stream_up := true;
  if held > 0 then partial := true; endif;
  if run_open then
    cut_record := run;
    undefine cut_record.index;
  endif;

  skip := held;
  if MUTANT = 14 | MUTANT = 15 then skip := 0; endif;
  if MUTANT = 16 & held > 0 then skip := held + 1; endif;
end;

ruleset pin_low : boolean do
rule "usb clock edge"
  true
==>
var
  accepted : boolean;
  rejected : boolean;
  bounce   : boolean;
  issue    : boolean;
  word     : word_t;
begin
  -- the chip takes the word driven at the last edge if TXE is low now
  if flight[0].valid & pin_low then host_receive(flight[0].word); endif;

  -- the word driven two edges ago is resolved with the TXE captured at the
  -- last edge
  accepted := flight[1].valid & flight[1].tracked & txe_low;
  bounce := flight[1].valid & !flight[1].tracked & txe_low;
  rejected := flight[1].valid & !txe_low;
  issue := false;

  if stream_up then
    -- one word on the pins at a time, M13 and M14 drive the next one at once
    issue := sent < count & txe_low & !bounce
           & (!flight[0].valid & !flight[1].valid
              | MUTANT = 13 | (MUTANT = 14 & !careful));
    if issue then word := queue[sent]; endif;

    if accepted then
      complete(queue[0]);
      for i := 1 to QUEUE - 1 do queue[i - 1] := queue[i]; endfor;
      count := count - 1;
      undefine queue[count];
      sent := sent - 1;
    endif;

    -- M12 goes on with the next word instead of driving a refused one again
    if rejected & MUTANT != 12 then sent := 0; endif;
    if issue then
      sent := sent + 1;
      if MUTANT = 5 & is_last(word) & !word.trace then cand_done := cand_done + 1; endif;
    endif;
    if bounce & MUTANT = 14 then careful := true; endif;
  elsif accepted then
    complete(flight[1].word);
  endif;
  if rejected & flight[0].valid then flight[0].tracked := false; endif;

  flight[1] := flight[0];
  undefine flight[0];
  flight[0].valid := issue;
  if issue then
    flight[0].tracked := true;
    flight[0].word := word;
  endif;
  if !flight[1].valid then
    undefine flight[1];
    flight[1].valid := false;
  endif;
  txe_low := pin_low;

  -- M14 is the earlier rule, where a word accepted out of order restarts
  -- the stream and no cut record is kept
  if bounce & stream_up & MUTANT = 14 then
    held := 0;
    undefine held_trace;
    stream_down();
  endif;
end;
endruleset;

startstate "reset"
begin
  written := 0;
  freed := 0;
  send_ptr := 0;
  push := BOUNDARY;
  undefine push_id;
  undefine push_next;
  framer := 0;
  pushed := 0;
  trace_seen := 0;
  trace_sent := 0;
  dropped := 0;
  phase := RUN;
  down_flag := false;
  undefine store;
  store_count := 0;
  resend := false;
  undefine fifo;
  fifo_count := 0;
  stream_up := true;
  undefine queue;
  count := 0;
  sent := 0;
  skip := 0;
  for i : 0..1 do
    undefine flight[i];
    flight[i].valid := false;
  endfor;
  txe_low := false;
  careful := false;
  cand_done := 0;
  trace_done := 0;
  held := 0;
  undefine held_trace;
  partial := false;
  run_open := false;
  undefine run;
  host_cand := 0;
  trace_next := 0;
  trace_got := 0;
  undefine last_push;
  unseen := 0;
  undefine cut_record;
  replay := false;
  undefine replay_id;
end;

invariant "more trace records in flight than the count can tell apart"
  unseen < modulus();

invariant "trace records delivered and counted lost exceed TRACE_SENT"
  trace_got + dropped <= trace_sent;

invariant "USB_DROPPED and the good trace records differ from TRACE_SENT when idle"
  idle() -> trace_got + dropped = trace_sent;

invariant "fragment left at the host while the stream is idle"
  idle() -> !run_open;

liveness "every record ends delivered or counted"
  host_cand = NCAND & framer = NTRACE & !replay & trace_sent = NTRACE & idle();

-- Collisions the design run must reach. A broken variant hits every cover
-- at once, so a missed cover never hides the property it must break.
cover "trace record cut"
  MUTANT != 0 | (!stream_up & held > 0 & held_trace);

cover "candidate record cut with two words at the host"
  MUTANT != 0 | (!stream_up & held = 2 & !held_trace);

cover "cut trace record cut again"
  MUTANT != 0 | (!stream_up & partial & held > 0 & held_trace);

cover "cut candidate record cut again"
  MUTANT != 0 | (!stream_up & partial & held > 0 & !held_trace);

cover "cut trace record pushed again while a candidate record waits"
  MUTANT != 0 | (push = RESEND & send_ptr < written);
