-- Left out at this size: more than one RRC word in the pipeline at a time (words come a
-- symbol apart), the SRAM read itself (a read is a slot held from its pick until the read
-- ends), byte counts inside a DTU, counters, and disable. RRC words at the port are arbitrary
-- (any type, SID and run), so stale and out-of-window words are covered. The unsent pointer
-- is taken as the first never-sent entry from the tail, which the register must equal.

const
  -- SIZES
  SIDS: 6;
  WINDOW: 3;                -- entries, slot = SID mod WINDOW
  BOUND: 2;                 -- delay bound, symbols
  HOLDOFF: 1;               -- retransmission holdoff, symbols
  RUN_MAX: 1;
  READS: 2;                 -- picks held for the output: one being read, one waiting

  -- RRC PIPELINE
  APPLY_STAGE: 4;           -- port flop, two decoder stages, fan-out register

  -- PLAN RULES, EACH SWITCHED OFF ONLY TO SHOW ITS COUNTEREXAMPLE
  MASK_PICK: true;          -- the pick's one-hot is masked out of the eligible value loaded
  PICK_READS_LIVE: true;    -- the pick ANDs the eligible register with the live, unacked bits
  PICK_BEATS_NACK: true;    -- a NACK and a pick of one entry in one cycle leave it not pending
  ALLOC_CHECKS_READ: true;  -- a slot is not allocated while its read is in progress

type
  sid_t: 0..SIDS - 1;
  slot_t: 0..WINDOW - 1;
  count_t: 0..WINDOW;
  age_t: 0..BOUND + 1;
  since_t: 0..HOLDOFF + 1;
  run_t: 0..RUN_MAX;
  read_count_t: 0..READS;

  entry_t: record
    sent: boolean;
    pending: boolean;
    age: age_t;             -- symbols since the DTU was opened
    since: since_t;         -- symbols since the last send
    reading: boolean;
  end;

  word_t: record
    nack: boolean;
    sid: sid_t;
    run: run_t;
  end;

var
  -- WINDOW STATE
  entries: array [slot_t] of entry_t;
  tail: sid_t;
  count: count_t;           -- closed live entries from the tail
  open: boolean;            -- a DTU is being built in the slot after the head
  eligible: array [slot_t] of boolean;

  -- OUTPUT READS
  reads: array [0..READS - 1] of slot_t;
  read_count: read_count_t;

  -- RRC PIPELINE
  word: word_t;
  stage: 0..APPLY_STAGE;    -- 0 when empty
  read_saw_symbol: boolean;

function position(sid: sid_t): sid_t;
begin
  return (sid + SIDS - tail) % SIDS;
end;

function slot_of(offset: 0..SIDS): slot_t;
begin
  return (tail + offset) % WINDOW;
end;

function live(slot: slot_t): boolean;
begin
  return ((slot + WINDOW - (tail % WINDOW)) % WINDOW) < count;
end;

-- An RRC SID is drawn from tail - 1 .. tail + WINDOW, the last of which is outside every
-- window, because all SIDs outside the window are handled alike.
ruleset kind: 0..2; offset: 0..WINDOW + 1; run: run_t; request: boolean; symbol: boolean;
        framer: 0..2; read_end: boolean do
  rule "clock edge"
    (kind = 0 -> (offset = 0 & run = 0)) &
    (kind = 1 -> run = 0) &
    (kind != 0 -> stage = 0) &
    (request -> read_count < READS) &
    (framer = 1 -> !open & count < WINDOW &
                   (!ALLOC_CHECKS_READ | !entries[(tail + count) % WINDOW].reading)) &
    (symbol -> !(read_count > 0 & read_saw_symbol)) &
    (framer = 2 -> open) &
    (read_end -> read_count > 0)
  ==>
  var
    picked: 0..WINDOW;      -- WINDOW when none
    retransmit: boolean;
    retire: 0..SIDS;
    nack_hits: array [slot_t] of boolean;
    next_eligible: array [slot_t] of boolean;
    low: sid_t;
    named: sid_t;
    slot: slot_t;
    new_slot: slot_t;
    expire: 0..WINDOW;
  begin
    -- PICK, FROM THE REGISTERED ELIGIBLE SET
    picked := WINDOW;
    retransmit := false;
    if request then
      for offset: 0..WINDOW - 1 do
        if picked = WINDOW & (offset < count | !PICK_READS_LIVE) then
          if eligible[slot_of(offset)] then
            picked := slot_of(offset);
            retransmit := true;
          endif;
        endif;
      endfor;
      for offset: 0..WINDOW - 1 do
        if picked = WINDOW & offset < count then
          if !entries[slot_of(offset)].sent then
            picked := slot_of(offset);
          endif;
        endif;
      endfor;
    endif;

    if picked < WINDOW then
      if !live(picked) then
        error "acknowledged or expired entry picked";
      endif;
      if retransmit & !entries[picked].pending then
        error "entry picked twice without a new NACK";
      endif;
      if retransmit & entries[picked].since <= HOLDOFF then
        error "entry resent within the holdoff";
      endif;
    endif;

    -- RRC APPLY, FROM THE FAN-OUT REGISTER AND THIS CYCLE'S ENTRIES
    retire := 0;
    for index: slot_t do
      nack_hits[index] := false;
    endfor;
    if stage = APPLY_STAGE then
      low := (tail + SIDS - 1) % SIDS;
      named := position(word.sid);
      if ((word.sid + SIDS - low) % SIDS) <= count &
         !(named < count & !entries[slot_of(named)].sent) then
        retire := (word.sid + SIDS - low) % SIDS;
        if word.nack & retire > 0 then
          retire := retire - 1;
        endif;
        if word.nack then
          for step: run_t do
            if step <= word.run & position((word.sid + step) % SIDS) < count then
              slot := slot_of(position((word.sid + step) % SIDS));
              if entries[slot].sent & entries[slot].since > HOLDOFF then
                nack_hits[slot] := true;
              endif;
            endif;
          endfor;
        endif;
      endif;
    endif;

    -- ELIGIBLE REGISTER, WITH THIS PICK MASKED OUT
    for index: slot_t do
      next_eligible[index] := live(index) & entries[index].sent & entries[index].pending &
                              (index != picked | !MASK_PICK);
    endfor;

    -- ENTRY UPDATES
    for index: slot_t do
      if live(index) then
        if symbol then
          if entries[index].age <= BOUND then
            entries[index].age := entries[index].age + 1;
          endif;
          if entries[index].sent & entries[index].since <= HOLDOFF then
            entries[index].since := entries[index].since + 1;
          endif;
        endif;
        if index = picked then
          entries[index].sent := true;
          entries[index].since := 0;
          entries[index].pending := nack_hits[index] & !PICK_BEATS_NACK;
        elsif nack_hits[index] then
          entries[index].pending := true;
        endif;
      endif;
    endfor;
    if picked < WINDOW then
      entries[picked].reading := true;
      reads[read_count] := picked;
      read_count := read_count + 1;
    endif;

    -- READ END
    if read_end then
      entries[reads[0]].reading := false;
      if read_count = READS then
        reads[0] := reads[1];
      endif;
      read_count := read_count - 1;
      undefine reads[read_count];
    endif;
    if read_count = 0 then
      read_saw_symbol := false;
    elsif symbol then
      read_saw_symbol := true;
    endif;

    -- RETIRE BY ACKNOWLEDGE, THEN BY EXPIRY
    tail := (tail + retire) % SIDS;
    count := count - retire;
    expire := 0;
    for offset: 0..WINDOW - 1 do
      if offset < count & offset = expire then
        if entries[slot_of(offset)].age > BOUND then
          expire := expire + 1;
        endif;
      endif;
    endfor;
    tail := (tail + expire) % SIDS;
    count := count - expire;
    for index: slot_t do
      if !live(index) & !(open & index = slot_of(count)) then
        undefine entries[index].sent;
        undefine entries[index].pending;
        undefine entries[index].age;
        undefine entries[index].since;
      endif;
    endfor;

    -- FRAMER
    new_slot := slot_of(count);
    if framer = 1 then
      if entries[new_slot].reading then
        error "picked slot refilled before its read ends";
      endif;
      open := true;
      entries[new_slot].sent := false;
      entries[new_slot].pending := false;
      entries[new_slot].age := 0;
      undefine entries[new_slot].since;
      entries[new_slot].reading := false;
    elsif framer = 2 then
      open := false;
      count := count + 1;
    endif;

    eligible := next_eligible;

    -- RRC PIPELINE ADVANCE
    if stage = APPLY_STAGE then
      stage := 0;
      undefine word;
    elsif stage > 0 then
      stage := stage + 1;
    endif;
    if kind != 0 then
      stage := 1;
      word.nack := kind = 2;
      word.sid := (tail + SIDS - 1 + offset) % SIDS;
      word.run := run;
    endif;
  end;
endruleset;

startstate "reset"
begin
  for index: slot_t do
    undefine entries[index].sent;
    undefine entries[index].pending;
    undefine entries[index].age;
    undefine entries[index].since;
    entries[index].reading := false;
    eligible[index] := false;
  endfor;
  tail := 0;
  count := 0;
  open := false;
  undefine reads;
  read_count := 0;
  undefine word;
  stage := 0;
  read_saw_symbol := false;
end;

-- PROPERTIES

invariant "no slot read twice at once"
  read_count < 2 | reads[0] != reads[1];

cover "retransmission picked"
  exists index: slot_t do !isundefined(entries[index].pending) & entries[index].pending endexists;
