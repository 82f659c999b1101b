-- Snapshot slot handover between capture, search and the clock monitor

const
  SLOTS  : 2;
  WORDS  : 2;   -- words of a snapshot
  AFIFO  : 2;   -- adc to core sample FIFO
  QUEUE  : 3;   -- sequencer to search messages

  -- 0 is the design, and every other value breaks one rule (make model-mutants)
  MUTANT : 0;

type
  slot_t  : 0..SLOTS-1;
  word_t  : 0..WORDS-1;
  words_t : 0..WORDS;
  afifo_t : 0..AFIFO;
  queue_t : 0..QUEUE;

  clock_t   : enum { RUNNING, STOPPED, LOST };
  capture_t : enum { CAP_IDLE, CAP_ARMED, CAP_RUN, CAP_DRAIN };
  search_t  : enum { SEARCH_IDLE, SEARCH_RUN };
  result_t  : enum { NO_RESULT, CAP_DONE, CAP_FAIL };
  command_t : enum { JOB_START, JOB_STOP };

  sample_t : record
    gap : boolean;   -- ghost: a loss or adc reset lies before this sample
  end;

  write_t : record
    valid : boolean;
    slot  : slot_t;
    word  : word_t;
    id    : boolean;   -- ghost: capture that queued the word
    gap   : boolean;
  end;

  message_t : record
    kind : command_t;
    slot : slot_t;
  end;

var
  -- adc clock, clock monitor and adc to core FIFO
  clock      : clock_t;
  gap_next   : boolean;
  afifo      : array [0..AFIFO-1] of sample_t;
  afifo_count: afifo_t;

  -- capture engine and its pending events
  capture    : capture_t;
  cap_slot   : slot_t;
  cap_word   : words_t;
  start_msg  : boolean;
  start_slot : slot_t;
  loss_event : boolean;
  adc_reset_event  : boolean;
  sram_reset_event : boolean;

  -- capture write queue in the SRAM controller (one entry)
  wqueue     : write_t;

  -- register file and sequencer
  valid      : array [slot_t] of boolean;
  cap_busy   : boolean;
  cap_target : slot_t;
  job_busy   : boolean;
  job_slot   : slot_t;
  cap_result : result_t;
  result_slot: slot_t;
  job_end_msg: boolean;
  stop_sent  : boolean;

  -- search engine
  search     : search_t;
  search_slot: slot_t;
  queue      : array [0..QUEUE-1] of message_t;
  queue_count: queue_t;
  abort_event: boolean;

  -- ghost state
  capture_id : array [slot_t] of boolean;
  word_good  : array [slot_t] of array [word_t] of boolean;
  no_reset   : boolean;   -- after this loss, firmware uses no reset until a capture completes
  lost_sticky: boolean;

function slot_captured(slot : slot_t) : boolean;
begin
  return (capture != CAP_IDLE & cap_slot = slot)
       | (start_msg & start_slot = slot)
       | (wqueue.valid & wqueue.slot = slot);
end;

procedure send_to_search(kind : command_t; slot : slot_t);
begin
  assert queue_count < QUEUE "search queue overflow";
  queue[queue_count].kind := kind;
  if kind = JOB_START then
    queue[queue_count].slot := slot;
  endif;
  queue_count := queue_count + 1;
end;

procedure report(result : result_t);
begin
  assert cap_result = NO_RESULT "second capture result before the first was taken";
  cap_result := result;
  result_slot := cap_slot;
  capture := CAP_IDLE;
  undefine cap_slot;
  if MUTANT != 4 then undefine cap_word; endif;
end;

procedure end_search();
begin
  assert !job_end_msg "second job end before the first was taken";
  job_end_msg := true;
  search := SEARCH_IDLE;
  undefine search_slot;
end;

-- firmware commands, accepted in every state

ruleset slot : slot_t do
rule "firmware arms a capture"
  true
==>
begin
  -- a capture into the slot being searched is refused, like one while capturing
  if cap_busy then return; endif;
  if MUTANT != 1 & job_busy & job_slot = slot then return; endif;
  -- M5 keeps refusing captures after a loss until an adc reset
  if MUTANT = 5 & lost_sticky then return; endif;
  valid[slot] := false;
  cap_busy := true;
  cap_target := slot;
  assert !start_msg "capture start while one is pending";
  start_msg := true;
  start_slot := slot;
end;

rule "firmware starts a search job"
  true
==>
begin
  -- a job on an invalid slot ends at once with error 1
  if job_busy | !valid[slot] then return; endif;
  job_busy := true;
  job_slot := slot;
  send_to_search(JOB_START, slot);
end;
endruleset;

rule "firmware stops the job"
  true
==>
begin
  -- one stop per job, later ones are merged into it
  if job_busy & !stop_sent then
    send_to_search(JOB_STOP, 0);
    stop_sent := true;
  endif;
end;

rule "firmware resets the adc domain"
  !no_reset
==>
begin
  undefine afifo;
  afifo_count := 0;
  gap_next := true;
  adc_reset_event := true;
  if MUTANT = 5 then lost_sticky := false; endif;
end;

rule "firmware resets the sram domain"
  !no_reset
==>
begin
  undefine wqueue;
  wqueue.valid := false;
  sram_reset_event := true;
  abort_event := true;
end;

-- adc clock and clock monitor

rule "adc sample"
  clock = RUNNING & afifo_count < AFIFO
==>
begin
  afifo[afifo_count].gap := gap_next;
  afifo_count := afifo_count + 1;
  gap_next := false;
end;

rule "adc clock stops"
  clock = RUNNING
==>
begin
  clock := STOPPED;
end;

rule "adc clock stop shorter than the loss threshold"
  clock = STOPPED
==>
begin
  clock := RUNNING;
end;

-- LOSS_CYCLES is far longer than the FIFO read latency, so the FIFO has
-- drained by the time the loss is flagged
ruleset keep_resets : boolean do
rule "clock monitor flags a loss"
  clock = STOPPED & afifo_count = 0
==>
begin
  clock := LOST;
  loss_event := true;
  if MUTANT = 5 then lost_sticky := true; endif;
  if !keep_resets then no_reset := true; endif;
end;
endruleset;

rule "adc clock restarts"
  clock = LOST
==>
begin
  clock := RUNNING;
  gap_next := true;
end;

-- capture engine: events come before samples, because a sample after a gap
-- reaches the core side long after the event

rule "capture takes its start"
  start_msg
==>
begin
  start_msg := false;
  switch capture
  case CAP_IDLE:
    capture := CAP_ARMED;
    cap_slot := start_slot;
    -- M4 carries the word pointer over from an aborted capture
    if MUTANT != 4 | isundefined(cap_word) | cap_word = WORDS then
      cap_word := 0;
    endif;
    capture_id[start_slot] := !capture_id[start_slot];
    for word : word_t do word_good[start_slot][word] := false; endfor;
  else
    error "capture start while capturing";
  endswitch;
  undefine start_slot;
end;

rule "capture sees a clock loss"
  loss_event
==>
begin
  loss_event := false;
  switch capture
  case CAP_IDLE, CAP_DRAIN:
  case CAP_ARMED, CAP_RUN:
    if MUTANT != 3 then report(CAP_FAIL); endif;
  endswitch;
end;

rule "capture sees an adc reset"
  adc_reset_event
==>
begin
  adc_reset_event := false;
  switch capture
  case CAP_IDLE, CAP_DRAIN:
  case CAP_ARMED, CAP_RUN:
    report(CAP_FAIL);
  endswitch;
end;

rule "capture sees an sram reset"
  sram_reset_event
==>
begin
  sram_reset_event := false;
  switch capture
  case CAP_IDLE:
  case CAP_ARMED, CAP_RUN, CAP_DRAIN:
    report(CAP_FAIL);
  endswitch;
end;

rule "capture takes a sample"
  afifo_count > 0 & !loss_event & !adc_reset_event & !sram_reset_event
  & !((capture = CAP_ARMED | capture = CAP_RUN) & wqueue.valid)
==>
var sample : sample_t;
begin
  sample := afifo[0];
  for i := 1 to AFIFO - 1 do afifo[i - 1] := afifo[i]; endfor;
  afifo_count := afifo_count - 1;
  undefine afifo[afifo_count];

  switch capture
  case CAP_IDLE, CAP_DRAIN:
  case CAP_ARMED, CAP_RUN:
    wqueue.valid := true;
    wqueue.slot := cap_slot;
    wqueue.word := cap_word;
    wqueue.id := capture_id[cap_slot];
    wqueue.gap := sample.gap;
    capture := CAP_RUN;
    cap_word := cap_word + 1;
    if cap_word = WORDS then
      capture := CAP_DRAIN;
      -- M2 reports completion when the last word is queued, not written
      if MUTANT = 2 then report(CAP_DONE); endif;
    endif;
  endswitch;
end;

rule "capture complete"
  capture = CAP_DRAIN & !wqueue.valid & !sram_reset_event
==>
begin
  report(CAP_DONE);
end;

rule "sram writes a capture word"
  wqueue.valid
==>
var slot : slot_t;
begin
  slot := wqueue.slot;
  assert !valid[slot] "write into a valid slot";
  assert !(search = SEARCH_RUN & search_slot = slot) "write into the slot being searched";
  word_good[slot][wqueue.word] := wqueue.id = capture_id[slot] & (wqueue.word = 0 | !wqueue.gap);
  undefine wqueue;
  wqueue.valid := false;
end;

-- sequencer

rule "sequencer takes a capture result"
  cap_result != NO_RESULT
==>
begin
  if !cap_busy | cap_target != result_slot then
    error "capture result for no capture";
  endif;
  if cap_result = CAP_DONE then
    for word : word_t do
      assert word_good[result_slot][word] "snapshot marked valid with a lost or stale word";
    endfor;
    valid[result_slot] := true;
    no_reset := false;
  endif;
  cap_busy := false;
  undefine cap_target;
  cap_result := NO_RESULT;
  undefine result_slot;
end;

rule "sequencer takes the job end"
  job_end_msg
==>
begin
  if !job_busy then error "job end with no job"; endif;
  job_busy := false;
  undefine job_slot;
  job_end_msg := false;
  stop_sent := false;
end;

-- search engine

rule "search takes a message"
  queue_count > 0 & !abort_event
==>
var message : message_t;
begin
  message := queue[0];
  for i := 1 to QUEUE - 1 do queue[i - 1] := queue[i]; endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];

  switch message.kind
  case JOB_START:
    if search != SEARCH_IDLE then error "job start while searching"; endif;
    search := SEARCH_RUN;
    search_slot := message.slot;
  case JOB_STOP:
    -- a stop can cross the job end, so it is ignored when idle (M6 does not)
    if search = SEARCH_RUN then
      end_search();
    elsif MUTANT = 6 then
      error "stop with no job";
    endif;
  endswitch;
end;

rule "search sees an sram reset"
  abort_event
==>
begin
  abort_event := false;
  if search = SEARCH_RUN then end_search(); endif;
end;

rule "search finishes"
  search = SEARCH_RUN & !job_end_msg
==>
begin
  end_search();
end;

startstate "reset"
begin
  clock := RUNNING;
  gap_next := true;
  undefine afifo;
  afifo_count := 0;
  capture := CAP_IDLE;
  undefine cap_slot;
  undefine cap_word;
  start_msg := false;
  undefine start_slot;
  loss_event := false;
  adc_reset_event := false;
  sram_reset_event := false;
  undefine wqueue;
  wqueue.valid := false;
  for slot : slot_t do
    valid[slot] := false;
    capture_id[slot] := false;
    for word : word_t do word_good[slot][word] := false; endfor;
  endfor;
  cap_busy := false;
  undefine cap_target;
  job_busy := false;
  undefine job_slot;
  cap_result := NO_RESULT;
  undefine result_slot;
  job_end_msg := false;
  stop_sent := false;
  search := SEARCH_IDLE;
  undefine search_slot;
  undefine queue;
  queue_count := 0;
  abort_event := false;
  no_reset := false;
  lost_sticky := false;
end;

invariant "search runs only on a valid slot that is not being captured"
  search = SEARCH_RUN -> (valid[search_slot] & !slot_captured(search_slot));

liveness "capture resumes after a clock loss without a reset" !no_reset;

liveness "a search job always ends" !job_busy;
