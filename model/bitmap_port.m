-- Cycle model of one slice's bitmap port: arrival read-modify-write, scan reads and the in-flight merge.

const
  WORDS: 2;             -- bitmap words of one bearer
  BITS: 2;              -- bits per word
  GAP: 4;               -- cycles between arrivals

type
  word_t: 0..WORDS-1;
  bit_t: 0..BITS-1;
  data_t: array[bit_t] of boolean;
  gap_t: 0..GAP;

var
  memory: array[word_t] of data_t;
  since_arrival: gap_t;           -- cycles since the last arrival entered, saturating

  -- ARRIVAL PIPELINE (stage n holds the arrival n cycles after its read slot)
  a1_valid: boolean;  a1_word: word_t;  a1_bit: bit_t;                      -- address registered, read this cycle
  a2_valid: boolean;  a2_word: word_t;  a2_bit: bit_t;                      -- read data on the macro output
  a3_valid: boolean;  a3_word: word_t;  a3_bit: bit_t;  a3_data: data_t;    -- read data registered, merge
  a4_valid: boolean;  a4_word: word_t;  a4_data: data_t;                    -- merged word registered, write this cycle

  -- SCAN PIPELINE
  s1_valid: boolean;  s1_word: word_t;                                      -- read this cycle
  s2_valid: boolean;  s2_word: word_t;  s2_stale: boolean;
  s3_valid: boolean;  s3_word: word_t;  s3_data: data_t;  s3_stale: boolean;
  scan_wanted: boolean;  scan_word: word_t;

  -- LAST WRITE
  last_valid: boolean;  last_word: word_t;  last_data: data_t;

  port_uses: 0..2;
  macro_out: data_t;              -- read data on the macro output

-- One clock edge: every stage advances, the macro reads or writes, new work enters.
procedure step(arrive: boolean; arrive_word: word_t; arrive_bit: bit_t; want_scan: boolean; want_word: word_t);
var
  merged: data_t;
  a3_data_next: data_t;
  s3_data_next: data_t;
  scan_data: data_t;
begin
  port_uses := 0;
  if a1_valid then port_uses := port_uses + 1; endif;
  if a4_valid then port_uses := port_uses + 1; endif;
  if s1_valid then port_uses := port_uses + 1; endif;
  assert port_uses <= 1 "two users of the bitmap port in one cycle";

  -- merge cycle of the arrival
  if a3_valid then
    merged := a3_data;
    merged[a3_bit] := true;
  endif;

  -- merge cycle of the scan: take the last written word if it is newer than the read
  if s3_valid then
    if s3_stale & last_valid & last_word = s3_word then
      scan_data := last_data;
    else
      scan_data := s3_data;
    endif;
    for b: bit_t do
      assert scan_data[b] = memory[s3_word][b]
        "scan sees a word older than the writes issued before its merge";
    endfor;
  endif;

  -- register the macro output of last cycle's read
  if a2_valid then a3_data_next := macro_out; endif;
  if s2_valid then s3_data_next := macro_out; endif;

  -- macro read (the old word; a write and a read never share a cycle)
  if a1_valid then macro_out := memory[a1_word]; endif;
  if s1_valid then macro_out := memory[s1_word]; endif;
  if !a1_valid & !s1_valid then undefine macro_out; endif;

  -- macro write
  if a4_valid then
    memory[a4_word] := a4_data;
    last_valid := true;
    last_word := a4_word;
    last_data := a4_data;
  endif;

  -- advance the scan pipeline; a write after the read marks the data stale
  s3_valid := s2_valid;
  if s2_valid then
    s3_word := s2_word;
    s3_stale := s2_stale | (a4_valid & a4_word = s2_word);
    s3_data := s3_data_next;
  endif;
  s2_valid := s1_valid;
  if s1_valid then
    s2_word := s1_word;
    s2_stale := false;
  endif;

  -- advance the arrival pipeline
  a4_valid := a3_valid;
  if a3_valid then
    a4_word := a3_word;
    a4_data := merged;
  endif;
  a3_valid := a2_valid;
  if a2_valid then
    a3_word := a2_word;
    a3_bit := a2_bit;
    a3_data := a3_data_next;
  endif;
  a2_valid := a1_valid;
  if a1_valid then
    a2_word := a1_word;
    a2_bit := a1_bit;
  endif;

  -- new arrival takes the read slot; a scan takes it only when it is free in both read and write slots
  a1_valid := arrive;
  if arrive then
    a1_word := arrive_word;
    a1_bit := arrive_bit;
  endif;
  if arrive then since_arrival := 0; elsif since_arrival < GAP then since_arrival := since_arrival + 1; endif;
  s1_valid := want_scan & !arrive & !a4_valid;
  if s1_valid then s1_word := want_word; endif;

  -- clear what is idle so equal states meet
  if !a1_valid then undefine a1_word; undefine a1_bit; endif;
  if !a2_valid then undefine a2_word; undefine a2_bit; endif;
  if !a3_valid then undefine a3_word; undefine a3_bit; undefine a3_data; endif;
  if !a4_valid then undefine a4_word; undefine a4_data; endif;
  if !s1_valid then undefine s1_word; endif;
  if !s2_valid then undefine s2_word; s2_stale := false; endif;
  if !last_valid then undefine last_word; undefine last_data; endif;
  if !s3_valid then undefine s3_word; undefine s3_data; s3_stale := false; endif;
end;

startstate
begin
  for w: word_t do for b: bit_t do memory[w][b] := false; endfor; endfor;
  since_arrival := GAP;
  a1_valid := false; a2_valid := false; a3_valid := false; a4_valid := false;
  s1_valid := false; s2_valid := false; s3_valid := false;
  s2_stale := false; s3_stale := false;
  scan_wanted := false;
  last_valid := false;
  port_uses := 0;
  undefine macro_out;
end;

ruleset w: word_t; b: bit_t do
  rule "arrival"
    since_arrival >= GAP - 1
  ==>
    step(true, w, b, false, w);
  endrule;
endruleset;

ruleset w: word_t do
  rule "scan read"
    true
  ==>
    step(false, w, 0, true, w);
  endrule;
endruleset;

rule "idle cycle"
  true
==>
  step(false, 0, 0, false, 0);
endrule;

invariant "an arrival writes exactly three cycles after its read"
  a4_valid -> !a1_valid;
