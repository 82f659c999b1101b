-- USB bridge record stream: candidate and trace records from the core to the host

const
  NCAND  : 3;   -- candidate and job-end records in a run
  NTRACE : 4;   -- trace records the framer offers
  CWORDS : 3;   -- words of a candidate record
  TWORDS : 2;   -- words of a trace record
  CBUF   : 2;   -- candidate buffer, records
  FIFO   : 2;   -- core to usb word FIFO
  RECBUF : 4;   -- usb side record buffer, words (32 in the chip)
  TMOD   : 4;   -- completed trace count modulus (scaled from 4 bits)
  TLIMIT : 2;   -- incomplete trace records the core may have (scaled from 8)
  RESETS : 3;   -- core resets, losses of lock and pin resets in a run

  -- 0 is the design, and every other value breaks one rule (make model-mutants)
  MUTANT : 0;

type
  cand_t   : 0..NCAND;
  done_t   : 0..NCAND + 1;
  trace_t  : 0..NTRACE;
  id_t     : 0..NTRACE;
  index_t  : 0..2;
  fifo_t   : 0..FIFO;
  recbuf_t : 0..RECBUF;
  gray_t   : 0..TMOD-1;
  tally_t  : 0..15;
  budget_t : 0..RESETS;

  phase_t : enum { RUN, DOWN, WAIT };
  push_t  : enum { BOUNDARY, CANDIDATE, TRACE };

  word_t : record
    trace : boolean;
    id    : id_t;
    index : index_t;
  end;

var
  -- reset causes
  usb_held  : boolean;   -- CONTROL RST_USB
  core_held : boolean;   -- CONTROL RST_CORE
  lock_lost : boolean;
  budget    : budget_t;

  -- core side
  written    : cand_t;    -- candidate records whole in the buffer
  freed      : cand_t;    -- completions taken
  send_ptr   : cand_t;    -- next candidate record to push
  push       : push_t;
  push_id    : id_t;
  push_next  : index_t;
  framer     : trace_t;   -- next trace record of the shot
  pushed     : gray_t;    -- trace records started, modulo the count
  trace_seen : gray_t;    -- completed trace count after the synchronizer
  trace_sent : tally_t;   -- TRACE_SENT
  dropped    : tally_t;   -- USB_DROPPED
  phase      : phase_t;
  down_flag  : boolean;   -- stream reset not yet seen by the core

  -- word FIFO
  fifo       : array [0..FIFO-1] of word_t;
  fifo_count : fifo_t;

  -- usb side, record buffer and finisher
  live    : boolean;   -- stream up
  recbuf  : array [0..RECBUF-1] of word_t;
  filled  : recbuf_t;  -- words in the buffer
  whole   : recbuf_t;  -- words of records whose last word is in
  on_pins : boolean;   -- recbuf[0] on usb_d with usb_wr_n low
  mid     : boolean;   -- the chip has taken words of the record at recbuf[0]
  txe_late : boolean;  -- M1 only

  -- usb side, completion counts, cleared with the core
  cand_done  : done_t;
  trace_done : gray_t;
  armed      : boolean;
  partial    : boolean;

  -- host
  run_open   : boolean;
  run        : word_t;    -- last word of the record being assembled
  host_cand  : done_t;    -- next candidate record the host expects
  trace_next : trace_t;   -- lowest trace record the host may still take
  trace_got  : tally_t;   -- good trace records since the last core reset

  -- ghost state
  last_push : word_t;
  unseen    : tally_t;   -- trace records counted by the core and not seen complete
  cand_base : cand_t;    -- first candidate record written after the last core reset
  trace_base : trace_t;  -- the same for trace records
  finishing : word_t;    -- record from before a core reset that may still be finished
  cut       : word_t;    -- record on the pins when the last usb reset came
  replay    : boolean;   -- M25 only: the last trace record is offered again
  replay_id : id_t;

function core_reset_held() : boolean;
begin
  return core_held | lock_lost;
end;

function stream_reset_held() : boolean;
begin
  return usb_held | core_reset_held();
end;

function modulus() : gray_t;
begin
  -- M22 takes one bit off the count, so it wraps at the in-flight limit
  if MUTANT = 22 then return 2; endif;
  return TMOD;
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

function same_record(a : word_t; b : word_t) : boolean;
begin
  if isundefined(a.id) | isundefined(b.id) then return false; endif;
  return a.trace = b.trace & a.id = b.id;
end;

-- Words pushed while the stream is down, or before the core has seen it go
-- down, go into a FIFO whose read side is in reset and are lost.
function can_push() : boolean;
begin
  return phase = RUN & !core_reset_held() & (fifo_count < FIFO | !live | down_flag);
end;

function idle() : boolean;
begin
  return live & !stream_reset_held() & !down_flag & phase = RUN
       & push = BOUNDARY & send_ptr = written & fifo_count = 0
       & filled = 0 & !on_pins & !mid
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
  if live & !down_flag then
    fifo[fifo_count] := last_push;
    fifo_count := fifo_count + 1;
  endif;
end;

procedure deliver(word : word_t);
begin
  if word.trace & word.id < trace_base | !word.trace & word.id < cand_base then
    assert same_record(word, finishing) "record from before a core reset delivered";
    undefine finishing;
  elsif word.trace then
    assert word.id >= trace_next "trace record delivered twice or out of order";
    trace_next := word.id + 1;
    trace_got := trace_got + 1;
  else
    assert word.id = host_cand "candidate record lost, repeated or out of order";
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

procedure complete(word : word_t; resent : boolean);
begin
  assert resent = same_record(word, cut) "USB_RESENT does not count each cut record once";
  partial := false;
  if word.trace then
    trace_done := (trace_done + 1) % modulus();
  elsif MUTANT != 17 then
    cand_done := cand_done + 1;
  endif;
end;

procedure clear_fifo();
begin
  undefine fifo;
  fifo_count := 0;
end;

procedure clear_finisher();
begin
  undefine recbuf;
  filled := 0;
  whole := 0;
  on_pins := false;
  mid := false;
end;

procedure stream_down();
begin
  if live then
    live := false;
    down_flag := !core_reset_held();
    -- M16 keeps the words pushed before the reset
    if MUTANT != 16 then clear_fifo(); endif;
  endif;
end;

-- everything on clk_core and the completion counts
procedure clear_core();
begin
  freed := written;
  send_ptr := written;
  push := BOUNDARY;
  undefine push_id;
  undefine push_next;
  pushed := 0;
  trace_seen := 0;
  trace_sent := 0;
  dropped := 0;
  phase := DOWN;
  down_flag := false;
  replay := false;
  undefine replay_id;

  cand_done := written;
  trace_done := 0;
  armed := false;
  partial := false;

  host_cand := written;
  trace_got := 0;
  undefine last_push;
  unseen := 0;
  cand_base := written;
  trace_base := framer;
  undefine cut;
end;

-- A core reset or a loss of lock lets the finisher complete a record that the
-- chip may have started, and nothing else from before it.
procedure core_reset();
begin
  if (on_pins | mid) & isundefined(finishing.id) then
    finishing := recbuf[0];
    undefine finishing.index;
  endif;
  clear_core();
  stream_down();
end;

-- core side

rule "candidate record written into the buffer"
  !core_reset_held() & written < NCAND & written - freed < CBUF
==>
begin
  written := written + 1;
end;

rule "core starts a candidate record"
  (push = BOUNDARY | (MUTANT = 18 & push = TRACE))
  & send_ptr < written & can_push()
==>
begin
  push_word(false, send_ptr, 0);
  push := CANDIDATE;
  push_id := send_ptr;
  push_next := 1;
  send_ptr := send_ptr + 1;
end;

rule "core starts a trace record"
  push = BOUNDARY
  & (send_ptr = written | MUTANT = 19)
  & (framer < NTRACE | replay)
  & (pushed + modulus() - trace_seen) % modulus() < TLIMIT
  & (can_push() | (MUTANT = 21 & phase = WAIT & !core_reset_held()))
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
  -- M24 counts a trace record when its last word is pushed
  if MUTANT != 24 then
    pushed := (pushed + 1) % modulus();
    unseen := unseen + 1;
  endif;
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
  trace := push = TRACE;
  push_word(trace, push_id, push_next);
  if push_next = words(trace) then
    if trace then
      trace_sent := trace_sent + 1;
      if MUTANT = 24 then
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
  down_flag & !core_reset_held()
==>
begin
  down_flag := false;
  phase := DOWN;
  -- the framer hands over the rest of a trace record already begun, and it is lost
  if push = TRACE then trace_sent := trace_sent + 1; endif;
  push := BOUNDARY;
  undefine push_id;
  undefine push_next;
  undefine last_push;
end;

rule "core sees the stream back"
  phase = DOWN & live & !down_flag & !core_reset_held()
==>
begin
  phase := WAIT;
end;

-- The RTL waits for the candidate completions only. The completed trace
-- count crosses in two core cycles and the stream's return in four, so the
-- model states that as a guard.
rule "core restarts the stream"
  phase = WAIT & !core_reset_held()
  & (freed = cand_done | MUTANT = 13)
  & (trace_seen = trace_done | MUTANT = 20)
  & (pushed = trace_done | MUTANT != 23)
==>
var open : gray_t;
begin
  open := (pushed + modulus() - trace_seen) % modulus();
  dropped := dropped + open;
  pushed := trace_seen;
  unseen := 0;
  send_ptr := freed;
  phase := RUN;

  -- M25 keeps the last trace record pushed and sends it again
  if MUTANT = 25 & !replay & framer > trace_base & open = 0 then
    replay := true;
    replay_id := framer - 1;
  endif;
end;

rule "candidate completion crosses"
  !core_reset_held() & freed < cand_done & freed < written
==>
begin
  assert freed < host_cand "candidate freed before the host had it whole";
  freed := freed + 1;
end;

rule "trace completion crosses"
  !core_reset_held() & trace_seen != trace_done
==>
begin
  trace_seen := (trace_seen + 1) % modulus();
  if unseen > 0 then unseen := unseen - 1; endif;
end;

-- usb side

rule "usb side takes a word from the FIFO"
  live & fifo_count > 0 & filled < RECBUF
==>
begin
  recbuf[filled] := fifo[0];
  filled := filled + 1;
  if is_last(fifo[0]) then whole := filled; endif;
  for i := 1 to FIFO - 1 do fifo[i - 1] := fifo[i]; endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

ruleset pin_low : boolean do
rule "usb clock edge"
  true
==>
var
  seen_low    : boolean;
  accepted    : boolean;
  held        : boolean;
  drive       : boolean;
  was_mid     : boolean;
  was_on_pins : boolean;
  was_idle    : boolean;
  word        : word_t;
begin
  -- the chip takes the word on the pins if usb_txe_n is low for this edge
  if on_pins & pin_low then host_receive(recbuf[0]); endif;

  -- the usb side sees the same level, from the falling-edge register
  seen_low := pin_low;
  if MUTANT = 1 then
    seen_low := txe_late;
    txe_late := pin_low;
  endif;
  -- M15 goes on with the next word whatever the chip did
  if MUTANT = 15 then seen_low := true; endif;

  was_mid := mid;
  was_on_pins := on_pins;
  was_idle := !mid & !on_pins & filled = 0;
  accepted := on_pins & seen_low;
  held := on_pins & !seen_low;

  -- completion counts, M7 counts a record started before a core reset
  if accepted then
    word := recbuf[0];
    for i := 1 to RECBUF - 1 do
      if isundefined(recbuf[i].id) then undefine recbuf[i - 1]; else recbuf[i - 1] := recbuf[i]; endif;
    endfor;
    undefine recbuf[RECBUF - 1];
    filled := filled - 1;
    if whole > 0 then whole := whole - 1; endif;
    mid := !is_last(word);
  endif;
  if accepted & is_last(word) & (armed | MUTANT = 7) then
    complete(word, partial | (armed & !live & was_mid & MUTANT != 14));
  elsif armed & !live & was_mid & MUTANT != 14 then
    partial := true;
  endif;

  -- next word: a refused one again, or the next of a whole record, and
  -- while the stream is down only within a record the chip has started
  if held then
    drive := live | mid | MUTANT = 6;
  else
    drive := (whole > 0 | (MUTANT = 2 & filled > 0)) & (live | mid | MUTANT = 11);
  endif;
  assert !drive | live | mid "word driven while the stream is down and no record is in progress";
  on_pins := drive;
  if MUTANT = 17 & drive & (accepted | !was_on_pins) & armed then
    if is_last(recbuf[0]) & !recbuf[0].trace then cand_done := cand_done + 1; endif;
  endif;

  if !mid then
    undefine finishing;
    undefine cut;
  endif;

  -- once the record is finished, the rest of the buffer is dropped (not M8)
  if !live & !was_mid & !was_on_pins & MUTANT != 8 then
    undefine recbuf;
    filled := 0;
    whole := 0;
  endif;

  if !was_mid & !was_on_pins & !core_reset_held() then armed := true; endif;

  -- M8 comes back with words left in the buffer, M9 before the finish
  if !live & !stream_reset_held() & !down_flag
     & (was_idle | MUTANT = 9 | (MUTANT = 8 & !was_mid & !was_on_pins)) then
    live := true;
  endif;
end;
endruleset;

-- resets

rule "usb reset asserted"
  !usb_held
==>
begin
  usb_held := true;
  if (on_pins | mid) & !same_record(recbuf[0], finishing) then
    cut := recbuf[0];
    undefine cut.index;
  endif;
  -- M14 marks a record as resent only if the chip has a word of it already
  if MUTANT = 14 & armed & mid then partial := true; endif;
  -- M12 counts the finished record nowhere, as after a core reset
  if MUTANT = 12 then armed := false; endif;
  if MUTANT = 5 then clear_finisher(); endif;
  stream_down();
end;

rule "usb reset released"
  usb_held
==>
begin
  usb_held := false;
end;

rule "core reset asserted"
  !core_held & budget > 0
==>
begin
  budget := budget - 1;
  core_held := true;
  core_reset();
  if MUTANT = 3 then clear_finisher(); endif;
end;

rule "core reset released"
  core_held
==>
begin
  core_held := false;
end;

rule "PLL lock lost"
  !lock_lost & budget > 0
==>
begin
  budget := budget - 1;
  lock_lost := true;
  core_reset();
  if MUTANT = 4 then clear_finisher(); endif;
end;

rule "PLL lock regained"
  lock_lost
==>
begin
  lock_lost := false;
end;

-- The pin reset also resets the bridge chip, and the host starts its scan
-- anew (M10 keeps its words).
rule "pin reset"
  budget > 0
==>
begin
  budget := budget - 1;
  usb_held := false;
  core_held := false;
  clear_core();
  clear_fifo();
  clear_finisher();
  live := false;
  txe_late := false;
  undefine finishing;
  if MUTANT != 10 then
    run_open := false;
    undefine run;
  endif;
end;

startstate "reset"
begin
  usb_held := false;
  core_held := false;
  lock_lost := false;
  budget := RESETS;
  written := 0;
  framer := 0;
  trace_next := 0;
  run_open := false;
  undefine run;
  clear_core();
  phase := RUN;
  armed := true;
  clear_fifo();
  clear_finisher();
  live := true;
  txe_late := false;
  undefine finishing;
end;

invariant "more trace records in flight than the count can tell apart"
  unseen < modulus();

invariant "trace records delivered and counted lost exceed TRACE_SENT"
  trace_got + dropped <= trace_sent;

invariant "USB_DROPPED and the good trace records differ from TRACE_SENT when idle"
  idle() -> trace_got + dropped = trace_sent;

invariant "fragment left at the host while the stream is idle"
  idle() -> !run_open;

invariant "candidate record missing at the host while the stream is idle"
  idle() -> host_cand = written;

liveness "every record ends delivered or counted"
  written = NCAND & framer = NTRACE & !replay & idle();

-- Collisions the design run must reach. A broken variant hits every cover
-- at once, so a missed cover never hides the property it must break.
cover "candidate record finished through a usb reset"
  MUTANT != 0 | (mid & usb_held & !core_reset_held() & !recbuf[0].trace);

cover "trace record finished through a usb reset"
  MUTANT != 0 | (mid & usb_held & !core_reset_held() & recbuf[0].trace);

cover "record finished through a core reset"
  MUTANT != 0 | (mid & core_held & !lock_lost);

cover "record finished through a loss of lock"
  MUTANT != 0 | (mid & lock_lost);

cover "first word on the pins when the stream goes down"
  MUTANT != 0 | (on_pins & !mid & !live);

cover "record finished while another waits in the buffer"
  MUTANT != 0 | (mid & !live & whole > words(recbuf[0].trace) - recbuf[0].index + 1);

cover "usb reset and core reset during one record"
  MUTANT != 0 | (mid & usb_held & core_held);

cover "fragment at the host when the pin reset may come"
  MUTANT != 0 | (run_open & budget > 0 & !live);
