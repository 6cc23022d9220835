-- Left out at this size: reuse of a SID by a later DTU (4 DTUs against 16 SIDs, although a
-- run crosses the wrap from 15 to 0), idle DTUs on the line (only their effect on the base
-- timer and on the count of uncorrectable codewords), byte errors (a DTU is either correct
-- or uncorrectable), silent loss of a DTU (the deframer hands over a codeword for every DTU,
-- so a lost DTU is an uncorrectable one), RRC words with bit errors (RRC_MAX_ERRORS = 0
-- makes them lost words), the mod-256 wrap of timestamps and a far end whose timestamps jump
-- (ages are kept relative, and the delay bound stays below 128), decoding slots (arrival and
-- decoding are one step) and byte timing inside a symbol.
--
-- Timing assumptions: every DTU and RRC word is delivered or lost before the second symbol
-- boundary after it was sent, release decisions are taken before the next arrival or symbol,
-- and no DTU expires unsent. Each can be lifted by its constant below.

const
  -- SIZES
  SIDS: 16;                 -- SID modulus
  FIRST_SID: 13;            -- so that a run crosses the wrap
  WINDOW: 3;                -- transmit window entries
  DTUS: 4;                  -- DTUs built in one run
  BOUND: 2;                 -- delay bound, symbols
  HOLDOFF: 1;               -- retransmission holdoff, symbols
  RESERVE: 1;               -- decoded DTUs held besides the next SID
  LOST_MAX: WINDOW - 1;     -- cap of the uncorrectable count, scaled from 7
  RUN_MAX: 7;
  LINE_DEPTH: 2;
  RRC_DEPTH: 2;
  AGE_MAX: 2 * BOUND + 2;

  -- EVENTS ENABLED
  TX_DISABLE: true;         -- window cleared, SID counter kept
  RETRAIN: true;            -- both ends reset, line flushed
  RX_RESTART_ALONE: false;  -- receiver reset or re-enabled, line and transmitter kept
  TX_RESTART_ALONE: false;  -- transmitter reset (SIDs from 0), line and receiver kept
  RELEASE_STALL: false;     -- the TPS-TC may hold off a release across symbols
  UNSENT_EXPIRY: false;     -- the framer may ask so rarely that DTUs expire unsent

  -- CHOICES
  BASE_SETS_SPLICE: true;   -- the first DTU released after a base must start a packet
  QUIET_LIMIT: BOUND + 2;   -- symbols without a kept DTU before the base is forgotten
  IDLE_KEEPS_BASE: true;    -- a correct idle DTU restarts that count, until a duplicate

type
  sid_t: 0..SIDS - 1;
  distance_t: -(SIDS / 2)..(SIDS / 2) - 1;
  seq_t: 0..DTUS - 1;
  age_t: 0..AGE_MAX;
  since_t: 0..HOLDOFF + 1;
  position_t: 0..WINDOW - 1;
  count_t: 0..WINDOW;
  run_t: 0..RUN_MAX;

  entry_t: record
    sid: sid_t;
    seq: seq_t;             -- ghost: order of building
    packet_start: boolean;
    sent: boolean;
    pending: boolean;
    age: age_t;
    since: since_t;         -- symbols since the last send
    received: boolean;      -- ghost: kept by the receiver
    given_up: boolean;      -- ghost: skipped by the receiver
  end;

  dtu_t: record
    sid: sid_t;
    seq: seq_t;
    packet_start: boolean;
    age: age_t;
    late: boolean;          -- a symbol boundary has passed since it was sent
  end;

  rrc_t: record
    nack: boolean;
    sid: sid_t;
    run: run_t;
    late: boolean;
  end;

  slot_t: record
    present: boolean;
    seq: seq_t;
    packet_start: boolean;
    age: age_t;
  end;

var
  -- TRANSMITTER
  tx_live: array [position_t] of entry_t;   -- SID order from the tail
  tx_count: count_t;
  tx_sid: sid_t;                            -- SID of the next DTU built
  built: 0..DTUS;                           -- ghost

  -- LINE AND RRC PATH
  line: array [0..LINE_DEPTH - 1] of dtu_t;
  line_count: 0..LINE_DEPTH;
  rrc: array [0..RRC_DEPTH - 1] of rrc_t;
  rrc_count: 0..RRC_DEPTH;

  -- RECEIVER
  rx_base: boolean;
  rx_next: sid_t;
  rx_offset: 0..BOUND + 1;
  rx_offset_kept: boolean;                  -- offset valid while the base is forgotten
  rx_quiet: 0..QUIET_LIMIT;
  rx_splice: boolean;
  rx_lost: 0..LOST_MAX;                     -- uncorrectable codewords since the last kept DTU
  rx_behind: boolean;                       -- duplicate since the last kept DTU
  rx_table: array [sid_t] of slot_t;
  released: -1..DTUS - 1;                   -- ghost: last DTU released

-- SID ARITHMETIC

function forward(origin: sid_t; target: sid_t): sid_t;
begin
  return (target + SIDS - origin) % SIDS;
end;

function ahead(origin: sid_t; target: sid_t): distance_t;
var
  difference: sid_t;
begin
  difference := forward(origin, target);
  if difference >= SIDS / 2 then
    return difference - SIDS;
  endif;
  return difference;
end;

function plus(sid: sid_t; step: 0..SIDS): sid_t;
begin
  return (sid + step) % SIDS;
end;

function minus(sid: sid_t; step: 0..SIDS): sid_t;
begin
  return (sid + SIDS - step) % SIDS;
end;

-- TRANSMITTER

function tx_tail(): sid_t;
begin
  if tx_count > 0 then
    return tx_live[0].sid;
  endif;
  return tx_sid;
end;

procedure tx_drop_oldest();
begin
  for position: position_t do
    if position + 1 < tx_count then
      tx_live[position] := tx_live[position + 1];
    endif;
  endfor;
  tx_count := tx_count - 1;
  undefine tx_live[tx_count];
end;

procedure tx_clear();
begin
  tx_count := 0;
  undefine tx_live;
end;

procedure tx_apply(message: rrc_t);
var
  low: sid_t;
  retire: 0..SIDS;
  position: 0..SIDS;
begin
  -- SIDs outside [tail - 1, head] are discarded
  low := minus(tx_tail(), 1);
  if forward(low, message.sid) > tx_count then
    return;
  endif;

  -- acknowledged part
  retire := forward(low, message.sid);
  if message.nack & retire > 0 then
    retire := retire - 1;
  endif;
  while retire > 0 do
    if !tx_live[0].sent then
      error "acknowledge of a DTU that was never sent";
    endif;
    if !tx_live[0].received & !tx_live[0].given_up then
      error "live DTU retired without being received";
    endif;
    tx_drop_oldest();
    retire := retire - 1;
  endwhile;

  -- requested again, subject to the holdoff
  if message.nack then
    for step: run_t do
      if step <= message.run then
        position := forward(tx_tail(), plus(message.sid, step));
        if position < tx_count then
          if !tx_live[position].sent then
            -- left alone, it goes out as a new DTU anyway
          elsif tx_live[position].since > HOLDOFF then
            tx_live[position].pending := true;
          endif;
        endif;
      endif;
    endfor;
  endif;
end;

procedure tx_mark(seq: seq_t; sid: sid_t; by_seq: boolean);
begin
  for position: position_t do
    if position < tx_count then
      if by_seq & tx_live[position].seq = seq then
        tx_live[position].received := true;
      elsif !by_seq & tx_live[position].sid = sid then
        tx_live[position].given_up := true;
      endif;
    endif;
  endfor;
end;

function tx_unsent_at_bound(): boolean;
begin
  for position: position_t do
    if position < tx_count then
      if !tx_live[position].sent & tx_live[position].age >= BOUND then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function tx_has_work(): boolean;
begin
  for position: position_t do
    if position < tx_count then
      if !tx_live[position].sent | tx_live[position].pending then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure tx_symbol();
begin
  for position: position_t do
    if position < tx_count then
      if tx_live[position].age < AGE_MAX then
        tx_live[position].age := tx_live[position].age + 1;
      endif;
      if tx_live[position].sent & tx_live[position].since <= HOLDOFF then
        tx_live[position].since := tx_live[position].since + 1;
      endif;
    endif;
  endfor;

  -- expiry frees a prefix because ages fall from the tail
  while tx_count > 0 & tx_live[0].age > BOUND do
    tx_drop_oldest();
  endwhile;
  for position: position_t do
    if position < tx_count then
      if tx_live[position].age > BOUND then
        error "expired entry behind a live one";
      endif;
    endif;
  endfor;
end;

-- RECEIVER

function rx_age(age: age_t): -(BOUND + 1)..AGE_MAX;
begin
  return age - rx_offset;
end;

function rx_held(): 0..SIDS;
var
  held: 0..SIDS;
begin
  held := 0;
  for sid: sid_t do
    if rx_table[sid].present then
      held := held + 1;
    endif;
  endfor;
  return held;
end;

procedure rx_clear_table();
begin
  for sid: sid_t do
    rx_table[sid].present := false;
    undefine rx_table[sid].seq;
    undefine rx_table[sid].packet_start;
    undefine rx_table[sid].age;
  endfor;
end;

-- core reset or re-enable
procedure rx_reset();
begin
  rx_base := false;
  undefine rx_next;
  undefine rx_offset;
  rx_offset_kept := false;
  undefine rx_quiet;
  undefine rx_splice;
  rx_lost := 0;
  rx_behind := false;
  rx_clear_table();
end;

-- quiet forget, which keeps the offset for a further QUIET_LIMIT symbols and the count of
-- uncorrectable codewords until the next kept DTU
procedure rx_forget();
begin
  rx_base := false;
  undefine rx_next;
  rx_offset_kept := true;
  rx_quiet := 0;
  undefine rx_splice;
  rx_behind := false;
  rx_clear_table();
end;

procedure rx_count_lost();
begin
  if rx_lost < LOST_MAX then
    rx_lost := rx_lost + 1;
  endif;
end;

procedure rx_receive(dtu: dtu_t);
var
  others: 0..SIDS;
begin
  -- base from the first correct data DTU, unless the kept offset makes it stale
  if !rx_base then
    if rx_offset_kept then
      if rx_age(dtu.age) >= BOUND then
        return;
      endif;
    else
      rx_offset := dtu.age;
    endif;
    rx_base := true;
    rx_offset_kept := false;
    rx_next := minus(dtu.sid, rx_lost);
    rx_quiet := 0;
    rx_splice := BASE_SETS_SPLICE;
    rx_behind := false;
  endif;
  if rx_age(dtu.age) < 0 then
    rx_offset := dtu.age;
  endif;

  -- duplicates
  if ahead(rx_next, dtu.sid) < 0 then
    rx_behind := true;
    return;
  endif;
  if rx_table[dtu.sid].present then
    if rx_table[dtu.sid].seq != dtu.seq then
      error "two DTUs with one SID in the release table";
    endif;
    rx_behind := true;
    return;
  endif;

  -- slot reserve
  others := rx_held();
  if rx_table[rx_next].present then
    others := others - 1;
  endif;
  if dtu.sid != rx_next & others >= RESERVE then
    return;
  endif;

  rx_table[dtu.sid].present := true;
  rx_table[dtu.sid].seq := dtu.seq;
  rx_table[dtu.sid].packet_start := dtu.packet_start;
  rx_table[dtu.sid].age := dtu.age;
  rx_quiet := 0;
  rx_lost := 0;
  rx_behind := false;
  tx_mark(dtu.seq, dtu.sid, true);
end;

function rx_oldest_later(): sid_t;
var
  best: 0..SIDS;
begin
  best := SIDS;
  for sid: sid_t do
    if rx_table[sid].present & sid != rx_next then
      if best = SIDS then
        best := sid;
      elsif forward(rx_next, sid) < forward(rx_next, best) then
        best := sid;
      endif;
    endif;
  endfor;
  return best;
end;

function rx_can_release(): boolean;
begin
  if !rx_base then
    return false;
  endif;
  if rx_table[rx_next].present then
    return true;
  endif;
  if rx_held() = 0 then
    return false;
  endif;
  return rx_age(rx_table[rx_oldest_later()].age) >= BOUND;
end;

function settled(): boolean;
begin
  return RELEASE_STALL | !rx_can_release();
end;

procedure rx_release();
var
  slot: slot_t;
begin
  if !rx_table[rx_next].present then
    -- skip the missing next SID
    tx_mark(0, rx_next, false);
    rx_next := plus(rx_next, 1);
    rx_splice := true;
    return;
  endif;

  slot := rx_table[rx_next];
  rx_table[rx_next].present := false;
  undefine rx_table[rx_next].seq;
  undefine rx_table[rx_next].packet_start;
  undefine rx_table[rx_next].age;
  rx_next := plus(rx_next, 1);

  if rx_age(slot.age) > BOUND then
    rx_splice := true;
  elsif rx_splice & !slot.packet_start then
    -- splice discard
  else
    rx_splice := BASE_SETS_SPLICE;
    if slot.seq <= released then
      error "DTU released twice or out of order";
    endif;
    if !slot.packet_start & slot.seq != released + 1 then
      error "packet continued after a gap";
    endif;
    released := slot.seq;
  endif;
end;

procedure rx_symbol();
var
  missing: 0..RUN_MAX + 1;
  index: 0..SIDS;
begin
  for sid: sid_t do
    if rx_table[sid].present & rx_table[sid].age < AGE_MAX then
      rx_table[sid].age := rx_table[sid].age + 1;
    endif;
  endfor;
  if !rx_base then
    if rx_offset_kept then
      rx_quiet := rx_quiet + 1;
      if rx_quiet = QUIET_LIMIT then
        rx_offset_kept := false;
        undefine rx_offset;
        undefine rx_quiet;
      endif;
    endif;
    return;
  endif;
  if rx_quiet < QUIET_LIMIT then
    rx_quiet := rx_quiet + 1;
  endif;
  if rx_quiet = QUIET_LIMIT & rx_held() = 0 then
    rx_forget();
    return;
  endif;

  -- RRC word of this symbol
  index := rrc_count;
  rrc_count := rrc_count + 1;
  rrc[index].late := false;
  if !rx_table[rx_next].present & rx_held() > 0 then
    missing := 0;
    while missing <= RUN_MAX & !rx_table[plus(rx_next, missing)].present do
      missing := missing + 1;
    endwhile;
    rrc[index].nack := true;
    rrc[index].sid := rx_next;
    rrc[index].run := missing - 1;
  else
    rrc[index].nack := false;
    rrc[index].sid := minus(rx_next, 1);
    rrc[index].run := 0;
  endif;
end;

-- CHANNELS

procedure line_pop();
begin
  for index: 0..LINE_DEPTH - 2 do
    if index + 1 < line_count then
      line[index] := line[index + 1];
    endif;
  endfor;
  line_count := line_count - 1;
  undefine line[line_count];
end;

procedure rrc_pop();
begin
  for index: 0..RRC_DEPTH - 2 do
    if index + 1 < rrc_count then
      rrc[index] := rrc[index + 1];
    endif;
  endfor;
  rrc_count := rrc_count - 1;
  undefine rrc[rrc_count];
end;

function any_late(): boolean;
begin
  for index: 0..LINE_DEPTH - 1 do
    if index < line_count then
      if line[index].late then
        return true;
      endif;
    endif;
  endfor;
  for index: 0..RRC_DEPTH - 1 do
    if index < rrc_count then
      if rrc[index].late then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- RULES

ruleset packet_start: boolean do
  rule "build"
    tx_count < WINDOW & built < DTUS
  ==>
  begin
    tx_live[tx_count].sid := tx_sid;
    tx_live[tx_count].seq := built;
    tx_live[tx_count].packet_start := packet_start;
    tx_live[tx_count].sent := false;
    tx_live[tx_count].pending := false;
    tx_live[tx_count].age := 0;
    undefine tx_live[tx_count].since;
    tx_live[tx_count].received := false;
    tx_live[tx_count].given_up := false;
    tx_count := tx_count + 1;
    tx_sid := plus(tx_sid, 1);
    built := built + 1;
  end;
endruleset;

rule "framer request"
  line_count < LINE_DEPTH
==>
var
  chosen: 0..WINDOW;
begin
  -- oldest pending retransmission, else oldest never sent
  chosen := WINDOW;
  for position: position_t do
    if chosen = WINDOW & position < tx_count then
      if tx_live[position].sent & tx_live[position].pending then
        chosen := position;
      endif;
    endif;
  endfor;
  for position: position_t do
    if chosen = WINDOW & position < tx_count then
      if !tx_live[position].sent then
        chosen := position;
      endif;
    endif;
  endfor;

  -- an idle DTU changes nothing at the far end
  if chosen < WINDOW then
    tx_live[chosen].sent := true;
    tx_live[chosen].pending := false;
    tx_live[chosen].since := 0;
    line[line_count].sid := tx_live[chosen].sid;
    line[line_count].seq := tx_live[chosen].seq;
    line[line_count].packet_start := tx_live[chosen].packet_start;
    line[line_count].age := tx_live[chosen].age;
    line[line_count].late := false;
    line_count := line_count + 1;
  endif;
end;

rule "line delivers"
  line_count > 0 & settled()
==>
begin
  rx_receive(line[0]);
  line_pop();
end;

-- idle DTUs go out only when nothing waits to be sent
rule "idle DTU arrives"
  IDLE_KEEPS_BASE & rx_base & !rx_behind & settled() & !tx_has_work()
==>
begin
  rx_quiet := 0;
end;

rule "idle DTU corrupted"
  rx_lost < LOST_MAX & settled() & !tx_has_work()
==>
begin
  rx_count_lost();
end;

rule "line corrupts"
  line_count > 0 & settled()
==>
begin
  rx_count_lost();
  line_pop();
end;

rule "release"
  rx_can_release()
==>
begin
  rx_release();
end;

rule "RRC delivers"
  rrc_count > 0
==>
begin
  tx_apply(rrc[0]);
  rrc_pop();
end;

rule "RRC loses"
  rrc_count > 0
==>
begin
  rrc_pop();
end;

rule "RRC repeats"
  rrc_count = 1 & rrc[0].late
==>
begin
  rrc[1] := rrc[0];
  rrc_count := 2;
end;

-- the framer asks often enough that no DTU expires unsent
rule "symbol"
  !any_late() & settled() & (UNSENT_EXPIRY | !tx_unsent_at_bound())
==>
begin
  for index: 0..LINE_DEPTH - 1 do
    if index < line_count then
      line[index].late := true;
      if line[index].age < AGE_MAX then
        line[index].age := line[index].age + 1;
      endif;
    endif;
  endfor;
  for index: 0..RRC_DEPTH - 1 do
    if index < rrc_count then
      rrc[index].late := true;
    endif;
  endfor;
  tx_symbol();
  rx_symbol();
end;

rule "transmit disable"
  TX_DISABLE & tx_count > 0
==>
begin
  tx_clear();
end;

rule "retrain"
  RETRAIN & (tx_count > 0 | rx_base | rx_offset_kept)
==>
begin
  tx_clear();
  tx_sid := 0;
  line_count := 0;
  undefine line;
  rrc_count := 0;
  undefine rrc;
  rx_reset();
end;

rule "receiver restart"
  RX_RESTART_ALONE & (rx_base | rx_offset_kept)
==>
begin
  rx_reset();
end;

rule "transmitter restart"
  TX_RESTART_ALONE & tx_count > 0
==>
begin
  tx_clear();
  tx_sid := 0;
end;

startstate "reset"
begin
  tx_clear();
  tx_sid := FIRST_SID;
  built := 0;
  line_count := 0;
  undefine line;
  rrc_count := 0;
  undefine rrc;
  rx_reset();
  released := -1;
end;

-- PROPERTIES

invariant "slot reserve keeps a slot for the next SID"
  !rx_base | rx_held() <= RESERVE + (rx_table[rx_next].present ? 1 : 0);

liveness "every DTU resolved"
  built = DTUS & tx_count = 0 & line_count = 0 & !rx_base;

cover "DTU released after the SID wrap"
  released >= SIDS - FIRST_SID;

cover "NACK with a run"
  rrc_count > 0 & rrc[0].nack & rrc[0].run > 0;

cover "DTU arrives at a forgotten base with the offset kept"
  !rx_base & rx_offset_kept & line_count > 0;
