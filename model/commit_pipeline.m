-- Commit pipeline, cycle by cycle

const
  WORDS: 2;
  PCMOD: 8;
  FAULTS: 2;
  STALL_LIMIT: 2;
  REPLAY_LIMIT: 5;
  F: 0;
  D: 1;
  X: 2;
  M: 3;
  W: 4;

type
  WordIdx: 0..WORDS-1;
  Half: 0..1;
  Bit: 0..1;
  Pc: 0..PCMOD-1;
  Budget: 0..FAULTS;
  Wait: 0..STALL_LIMIT;
  Timer: 0..REPLAY_LIMIT+1;

  Op: enum { Alu, Load, Store, Mul, Branch };
  Data: array [Half] of Bit;
  Memory: array [WordIdx] of Data;

  Slot: record
    pc: Pc;
    op: Op;
    word: WordIdx;
    half: Half;
    value: Bit;
    taken: boolean;
    fault: boolean;
    committed: boolean;
    forward: boolean;
    read: Data;
    expect: Bit;
  end;

  Stage: F..W;
  Pipe: array [Stage] of Slot;

var
  pipe: Pipe;
  fetch_pc: Pc;
  mem: Memory;
  last_store_valid: boolean;
  last_store_word: WordIdx;
  last_store_data: Data;
  replay_valid: boolean;
  replay_pc: Pc;
  rolling: boolean;
  faults_left: Budget;

  -- reference state
  golden: Memory;
  stall_run: Wait;
  replay_timer: Timer;
  replay_target: Pc;

-- helpers
function busy(s: Stage): boolean;
begin
  return !isundefined(pipe[s].committed);
end;

function is_memory(s: Stage): boolean;
begin
  return busy(s) & (pipe[s].op = Load | pipe[s].op = Store);
end;

function step(p: Pc; n: 0..2): Pc;
begin
  return (p + n) % PCMOD;
end;

procedure empty(s: Stage);
begin
  undefine pipe[s];
end;

-- program counters count from the next instruction to commit
procedure commit(s: Stage);
var
  shift: 1..2;
begin
  assert !pipe[s].fault "mismatch committed";
  assert pipe[s].pc = 0 "commit out of program order";
  pipe[s].committed := true;
  undefine pipe[s].pc;
  shift := 1;
  if pipe[s].op = Branch then
    if pipe[s].taken then
      shift := 2;
    endif;
  endif;
  for t: Stage do
    if busy(t) & !pipe[t].committed then
      pipe[t].pc := (pipe[t].pc + PCMOD - shift) % PCMOD;
    endif;
  endfor;
  fetch_pc := (fetch_pc + PCMOD - shift) % PCMOD;
  if !isundefined(replay_target) then
    replay_target := (replay_target + PCMOD - shift) % PCMOD;
  endif;
  replay_valid := false;
  undefine replay_pc;
end;

procedure flush_from(s: Stage; faulting: Pc);
begin
  for t: Stage do
    if t <= s then
      empty(t);
    endif;
  endfor;
  if replay_valid & replay_pc = faulting then
    rolling := true;
    replay_valid := false;
    undefine replay_pc;
    undefine replay_timer;
    undefine replay_target;
    undefine pipe;
  else
    replay_valid := true;
    replay_pc := faulting;
    replay_timer := 0;
    replay_target := faulting;
  endif;
  fetch_pc := faulting;
end;

startstate "reset"
begin
  undefine pipe;
  fetch_pc := 0;
  for w: WordIdx do
    for h: Half do
      mem[w][h] := 0;
      golden[w][h] := 0;
    endfor;
  endfor;
  last_store_valid := false;
  undefine last_store_word;
  undefine last_store_data;
  replay_valid := false;
  undefine replay_pc;
  rolling := false;
  faults_left := FAULTS;
  stall_run := 0;
  undefine replay_timer;
  undefine replay_target;
end;

-- one core_clk cycle, with the fetched instruction as its input
ruleset o: Op; w: WordIdx; h: Half; v: Bit; t: boolean; f: boolean do
  rule "cycle"
    ((o = Load | o = Store) | (w = 0 & h = 0))
    & (o = Store | v = 0)
    & (o = Branch | !t)
    & (f -> faults_left > 0)
  ==>
  var
    accesses: 0..3;
    mul_failed: boolean;
    replayed: boolean;
    stall: boolean;
    redirect: boolean;
    base: Data;
    older_store: boolean;
  begin
    accesses := 0;
    mul_failed := false;
    replayed := false;
    stall := false;
    redirect := false;

    -- rollback holds the pipeline empty for one cycle
    if rolling then
      for s: Stage do
        assert !busy(s) "instruction alive during rollback";
      endfor;
      rolling := false;
    else

    -- WB: multiply compare, register and store writes
    if busy(W) then
      if pipe[W].op = Mul then
        if pipe[W].fault then
          mul_failed := true;
        else
          commit(W);
        endif;
      endif;
      if !mul_failed then
        assert pipe[W].committed "write before its compare";

        -- memory word from the read or the last-store register
        if is_memory(W) then
          if pipe[W].forward then
            assert last_store_valid & last_store_word = pipe[W].word "forward without a last store";
            base := last_store_data;
          else
            base := pipe[W].read;
          endif;
        endif;

        if pipe[W].op = Store then
          base[pipe[W].half] := pipe[W].value;
          mem[pipe[W].word] := base;
          last_store_valid := true;
          last_store_word := pipe[W].word;
          last_store_data := base;
          accesses := accesses + 1;
        elsif pipe[W].op = Load then
          assert base[pipe[W].half] = pipe[W].expect "load missed the newest store";
        endif;
      endif;
    endif;

    -- MEM: compare and commit, gated by the multiply compare in WB
    if busy(M) & !mul_failed & pipe[M].op != Mul then
      if pipe[M].fault then
        flush_from(M, pipe[M].pc);
        replayed := true;
      else
        commit(M);
        if pipe[M].op = Store then
          golden[pipe[M].word][pipe[M].half] := pipe[M].value;
        elsif pipe[M].op = Load then
          pipe[M].expect := golden[pipe[M].word][pipe[M].half];
        endif;
      endif;
    endif;

    -- multiply mismatch flushes WB and everything younger
    if mul_failed then
      flush_from(W, pipe[W].pc);
      replayed := true;
    endif;

    -- EX: a read meeting a store write waits one cycle
    stall := is_memory(X) & busy(W) & pipe[W].op = Store & !mul_failed;

    -- advance WB and MEM
    if rolling then
      undefine pipe;
    elsif replayed then
      empty(W);
      empty(M);
    else
      if busy(M) then
        pipe[W] := pipe[M];
      else
        empty(W);
      endif;

      -- EX to MEM, with the memory read at this edge
      if stall | !busy(X) then
        empty(M);
      else
        pipe[M] := pipe[X];
        if is_memory(X) then
          older_store := busy(W) & pipe[W].op = Store & pipe[W].word = pipe[X].word;
          pipe[M].read := mem[pipe[X].word];
          pipe[M].forward := older_store;
          accesses := accesses + 1;
        endif;
        if pipe[X].op = Branch & (pipe[X].taken != pipe[X].fault) then
          redirect := true;
          fetch_pc := step(pipe[X].pc, 2);
        endif;
      endif;
    endif;

    assert accesses <= 1 "two data memory accesses on one edge";

    -- front end
    if !rolling & !replayed & !stall then
      if redirect then
        empty(X);
        empty(D);
      else

        -- decode into EX, where the content first matters
        empty(X);
        if busy(D) then
          pipe[X].pc := pipe[D].pc;
          pipe[X].op := o;
          if o = Load | o = Store then
            pipe[X].word := w;
            pipe[X].half := h;
          endif;
          if o = Store then
            pipe[X].value := v;
          endif;
          if o = Branch then
            pipe[X].taken := t;
          endif;
          pipe[X].fault := f;
          if f then
            faults_left := faults_left - 1;
          endif;
          pipe[X].committed := false;
        endif;
        pipe[D] := pipe[F];
      endif;

      -- fetch
      pipe[F].pc := fetch_pc;
      pipe[F].committed := false;
      fetch_pc := step(fetch_pc, 1);
    endif;

    -- replay back in EX in time
    if !isundefined(replay_timer) then
      if busy(X) & pipe[X].pc = replay_target then
        undefine replay_timer;
        undefine replay_target;
      else
        assert replay_timer < REPLAY_LIMIT "replay not back in EX in time";
        replay_timer := replay_timer + 1;
      endif;
    endif;

    endif;

    if stall then
      assert stall_run < STALL_LIMIT "read waits too long";
      stall_run := stall_run + 1;
    else
      stall_run := 0;
    endif;
  end;
endruleset;
