-- Checkpoint and undo-log protocol

const
  REGS: 2;
  WORDS: 2;
  PROG: 3;
  LOG: 4;
  FIFO: 2;
  DAMAGED: 3;

type
  RegIdx: 0..REGS-1;
  WordIdx: 0..WORDS-1;
  Half: 0..1;
  Value: 0..DAMAGED;
  Pos: 0..PROG;
  PosIdx: 0..PROG-1;
  Copy: 0..1;
  Seq: 0..3;
  LogIdx: 0..LOG-1;
  LogCount: 0..LOG;
  FifoIdx: 0..FIFO-1;
  FifoCount: 0..FIFO;
  Count: 0..3;

  Op: enum { RegWrite, Store, Load, BusAhb, BusLocal };
  Instr: record
    op: Op;
    reg: RegIdx;
    word: WordIdx;
    half: Half;
  end;

  Entry: record
    word: WordIdx;
    half: Half;
    data: Value;
  end;

  Regs: array [RegIdx] of Value;
  Word: array [Half] of Value;
  Mem: array [WordIdx] of Word;
  Flags: array [RegIdx] of boolean;

  CopyRecord: record
    valid: boolean;
    seq: Seq;
    pc: Pos;
    regs: Regs;
  end;

  Snapshot: record
    pc: Pos;
    regs: Regs;
    mem: Mem;
  end;

  PipeState: enum { Boot, Run, WaitCkpt, Release, WaitRoll, Halted };
  EngineState: enum { Idle, Ckpt, RollDrain, RollUndo, RollRestore, Dead };
  ToEngine: enum { CkptReq, RollReq };
  ToPipe: enum { CkptDone, RollDone, Fatal };

var
  -- commit point
  prog: array [PosIdx] of Instr;
  pipe: PipeState;
  pc: Pos;
  regs: Regs;
  mem: Mem;
  bad: array [WordIdx] of boolean;
  dirty: array [Copy] of Flags;
  log_used: LogCount;
  bus_wait: boolean;
  bus_pos: PosIdx;

  -- fault budget
  commit_error_left: 0..1;
  flip_left: 0..1;
  ckpt_flip_left: 0..1;
  bus_error_left: 0..1;
  interval_left: 0..1;

  -- channels
  fifo: array [FifoIdx] of Entry;
  fifo_count: FifoCount;
  to_engine: ToEngine;
  to_pipe: ToPipe;

  -- checkpoint engine and memory
  engine: EngineState;
  target: Copy;
  copies: array [Copy] of CopyRecord;
  copy_bad: array [Copy] of Flags;
  log: array [LogIdx] of Entry;
  log_bad: array [LogIdx] of boolean;
  log_count: LogCount;
  rolled: boolean;

  -- bus port and uncore
  port_busy: boolean;
  bus_req: boolean;
  bus_req_local: boolean;
  bus_ack: boolean;
  uncore_busy: boolean;
  uncore_local: boolean;
  bus_error_latch: boolean;

  -- reference state
  golden: Mem;
  snap: Snapshot;
  committed: array [PosIdx] of boolean;
  released: array [PosIdx] of boolean;
  resumes: Count;
  ahb_error_seen: boolean;

-- helpers
function newest(): Copy;
begin
  if copies[0].valid & copies[1].valid then
    if copies[0].seq = (copies[1].seq + 1) % 4 then
      return 0;
    else
      return 1;
    endif;
  elsif copies[1].valid then
    return 1;
  else
    return 0;
  endif;
end;

function any_valid(): boolean;
begin
  return copies[0].valid | copies[1].valid;
end;

function next_value(): Value;
begin
  return 1 + (pc % 2);
end;

function same_word(a: Word; b: Word): boolean;
begin
  return a[0] = b[0] & a[1] = b[1];
end;

function same_regs(a: Regs; b: Regs): boolean;
begin
  return forall r: RegIdx do a[r] = b[r] endforall;
end;

procedure send_engine(message: ToEngine);
begin
  assert isundefined(to_engine) "engine channel overrun";
  to_engine := message;
end;

procedure send_pipe(message: ToPipe);
begin
  assert isundefined(to_pipe) "pipe channel overrun";
  to_pipe := message;
end;

procedure push_log(word: WordIdx; half: Half);
begin
  fifo[fifo_count].word := word;
  fifo[fifo_count].half := half;
  fifo[fifo_count].data := mem[word][half];
  fifo_count := fifo_count + 1;
end;

procedure drain_fifo();
begin
  assert log_count < LOG "undo log overflow";
  log[log_count] := fifo[0];
  log_bad[log_count] := false;
  log_count := log_count + 1;
  for i: FifoIdx do
    if i < FIFO - 1 then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  undefine fifo[FIFO - 1];
  fifo_count := fifo_count - 1;
end;

procedure halt_engine();
begin
  engine := Dead;
  undefine target;
  send_pipe(Fatal);
end;

procedure init();
begin
  undefine prog;
  pipe := Boot;
  pc := 0;
  for r: RegIdx do
    regs[r] := 0;
    for c: Copy do
      dirty[c][r] := true;
      copy_bad[c][r] := false;
    endfor;
  endfor;
  for w: WordIdx do
    for h: Half do
      mem[w][h] := 0;
    endfor;
    bad[w] := false;
  endfor;
  log_used := 0;
  bus_wait := false;
  undefine bus_pos;
  commit_error_left := 1;
  flip_left := 1;
  ckpt_flip_left := 1;
  bus_error_left := 1;
  interval_left := 1;
  undefine fifo;
  fifo_count := 0;
  undefine to_engine;
  undefine to_pipe;
  engine := Idle;
  undefine target;
  for c: Copy do
    copies[c].valid := false;
    undefine copies[c].seq;
    undefine copies[c].pc;
    undefine copies[c].regs;
  endfor;
  undefine log;
  for i: LogIdx do
    log_bad[i] := false;
  endfor;
  log_count := 0;
  rolled := false;
  port_busy := false;
  bus_req := false;
  undefine bus_req_local;
  bus_ack := false;
  uncore_busy := false;
  undefine uncore_local;
  bus_error_latch := false;
  golden := mem;
  undefine snap;
  for p: PosIdx do
    committed[p] := false;
    released[p] := false;
  endfor;
  resumes := 0;
  ahb_error_seen := false;
end;

startstate "reset"
begin
  init();
end;

-- boot checkpoint
rule "boot"
  pipe = Boot
==>
begin
  send_engine(CkptReq);
  pipe := WaitCkpt;
end;

-- pick the instruction at a new position
ruleset o: Op; r: RegIdx; w: WordIdx; h: Half do
  rule "choose instruction"
    pipe = Run & pc < PROG & isundefined(prog[pc].op)
    & (o = RegWrite -> (w = 0 & h = 0))
    & ((o = Load | o = BusAhb | o = BusLocal) -> (r = 0 & h = 0))
    & ((o = BusAhb | o = BusLocal) -> w = 0)
    & (o = Store -> r = 0)
  ==>
  begin
    prog[pc].op := o;
    if o = RegWrite then
      prog[pc].reg := r;
    endif;
    if o = Store | o = Load then
      prog[pc].word := w;
    endif;
    if o = Store then
      prog[pc].half := h;
    endif;
  end;
endruleset;

-- commit a register write
rule "commit register write"
  pipe = Run & pc < PROG & !isundefined(prog[pc].op) & prog[pc].op = RegWrite
==>
begin
  regs[prog[pc].reg] := next_value();
  for c: Copy do
    dirty[c][prog[pc].reg] := true;
  endfor;
  pc := pc + 1;
end;

-- commit a store, logging the whole old word
rule "commit store"
  pipe = Run & pc < PROG & !isundefined(prog[pc].op) & prog[pc].op = Store
  & fifo_count = 0
==>
var
  word: WordIdx;
begin
  word := prog[pc].word;
  if bad[word] then
    send_engine(RollReq);
    pipe := WaitRoll;
  elsif log_used + 2 > LOG then
    send_engine(CkptReq);
    pipe := WaitCkpt;
  else
    push_log(word, 0);
    push_log(word, 1);
    log_used := log_used + 2;
    mem[word][prog[pc].half] := next_value();
    golden[word][prog[pc].half] := next_value();
    pc := pc + 1;
  endif;
end;

-- commit a load
rule "commit load"
  pipe = Run & pc < PROG & !isundefined(prog[pc].op) & prog[pc].op = Load
==>
begin
  if bad[prog[pc].word] then
    send_engine(RollReq);
    pipe := WaitRoll;
  else
    pc := pc + 1;
  endif;
end;

-- commit a bus write, then checkpoint the state just after it
rule "commit bus write"
  pipe = Run & pc < PROG & !isundefined(prog[pc].op)
  & (prog[pc].op = BusAhb | prog[pc].op = BusLocal)
==>
begin
  assert !committed[pc] "bus write committed twice";
  committed[pc] := true;
  bus_pos := pc;
  bus_wait := true;
  pc := pc + 1;
  send_engine(CkptReq);
  pipe := WaitCkpt;
end;

-- interval checkpoint
rule "interval checkpoint"
  pipe = Run & pc < PROG & interval_left = 1
==>
begin
  interval_left := 0;
  send_engine(CkptReq);
  pipe := WaitCkpt;
end;

-- uncorrectable error or second mismatch at commit
rule "commit error"
  pipe = Run & pc < PROG & commit_error_left = 1
==>
begin
  commit_error_left := 0;
  send_engine(RollReq);
  pipe := WaitRoll;
end;

-- release the bus write
rule "release bus write"
  pipe = Release & !port_busy
==>
begin
  assert !released[bus_pos] "bus write released twice";
  released[bus_pos] := true;
  port_busy := true;
  bus_req := true;
  bus_req_local := prog[bus_pos].op = BusLocal;
  bus_wait := false;
  undefine bus_pos;
  pipe := Run;
end;

-- pipe receives
rule "pipe receives"
  !isundefined(to_pipe)
==>
var
  message: ToPipe;
begin
  message := to_pipe;
  undefine to_pipe;
  switch message
  case CkptDone:
    if pipe != WaitCkpt then
      error "checkpoint done in an unexpected state";
    endif;
    log_used := 0;
    if bus_wait then
      pipe := Release;
    else
      pipe := Run;
    endif;
  case RollDone:
    if pipe != WaitRoll then
      error "rollback done in an unexpected state";
    endif;
    assert same_regs(regs, snap.regs) "registers differ from the checkpoint";
    assert pc = snap.pc "program counter differs from the checkpoint";
    for w: WordIdx do
      assert bad[w] | same_word(mem[w], snap.mem[w]) "valid word differs from the checkpoint";
    endfor;
    for p: PosIdx do
      if p >= pc then
        assert !released[p] "released bus write is behind the checkpoint";
        committed[p] := false;
      elsif committed[p] then
        assert released[p] "committed bus write lost";
      endif;
    endfor;
    golden := snap.mem;
    log_used := 0;
    assert resumes < 1 "resumed twice from one checkpoint";
    resumes := resumes + 1;
    pipe := Run;
  case Fatal:
    if pipe != WaitRoll then
      error "fatal in an unexpected state";
    endif;
    pipe := Halted;
  endswitch;
end;

-- engine receives
rule "engine receives"
  !isundefined(to_engine)
==>
var
  message: ToEngine;
  other: Copy;
begin
  message := to_engine;
  undefine to_engine;
  if engine != Idle then
    error "engine request in an unexpected state";
  endif;
  switch message
  case CkptReq:
    if any_valid() then
      target := 1 - newest();
    else
      target := 0;
    endif;
    engine := Ckpt;
  case RollReq:
    if !any_valid() | rolled then
      halt_engine();
    else
      engine := RollDrain;
    endif;
  endswitch;
end;

-- drain the log FIFO into the checkpoint memory
rule "drain log"
  fifo_count > 0 & (engine = Idle | engine = Ckpt | engine = RollDrain)
==>
begin
  drain_fifo();
end;

-- write one changed register into the older copy
ruleset r: RegIdx do
  rule "write register copy"
    engine = Ckpt & dirty[target][r]
  ==>
  begin
    assert !(any_valid() & copies[target].valid & target = newest())
      "newest valid copy overwritten";
    copies[target].regs[r] := regs[r];
    copy_bad[target][r] := false;
    dirty[target][r] := false;
  end;
endruleset;

-- write the header last, after the log FIFO is empty
rule "write header"
  engine = Ckpt & fifo_count = 0 & !(exists r: RegIdx do dirty[target][r] endexists)
==>
begin
  if any_valid() then
    copies[target].seq := (copies[newest()].seq + 1) % 4;
  else
    copies[target].seq := 0;
  endif;
  copies[target].valid := true;
  copies[target].pc := pc;
  assert newest() = target "new copy is not the newest";
  log_count := 0;
  undefine log;
  for i: LogIdx do
    log_bad[i] := false;
  endfor;
  rolled := false;
  snap.pc := pc;
  snap.regs := regs;
  snap.mem := golden;
  resumes := 0;
  engine := Idle;
  undefine target;
  send_pipe(CkptDone);
end;

-- start the undo once the FIFO is empty
rule "rollback drained"
  engine = RollDrain & fifo_count = 0
==>
begin
  engine := RollUndo;
end;

-- undo the newest store, both halves in one word write
rule "undo store"
  engine = RollUndo & log_count > 0
==>
var
  high: Entry;
  low: Entry;
begin
  assert log_count >= 2 "undo log holds half a store";
  if log_bad[log_count - 1] | log_bad[log_count - 2] then
    halt_engine();
  else
    high := log[log_count - 1];
    low := log[log_count - 2];
    assert high.word = low.word & high.half = 1 & low.half = 0 "undo log out of order";
    mem[low.word][0] := low.data;
    mem[low.word][1] := high.data;
    bad[low.word] := false;
    undefine log[log_count - 1];
    undefine log[log_count - 2];
    log_count := log_count - 2;
  endif;
end;

-- restore registers from the newest copy
rule "restore registers"
  engine = RollUndo & log_count = 0
==>
var
  source: Copy;
begin
  source := newest();
  if exists r: RegIdx do copy_bad[source][r] endexists then
    halt_engine();
  else
    regs := copies[source].regs;
    pc := copies[source].pc;
    for r: RegIdx do
      dirty[source][r] := false;
    endfor;
    rolled := true;
    engine := Idle;
    send_pipe(RollDone);
  endif;
end;

-- double-bit error in one half of a data word
ruleset w: WordIdx; h: Half do
  rule "data word error"
    flip_left = 1 & pipe != Halted
  ==>
  begin
    flip_left := 0;
    mem[w][h] := DAMAGED;
    bad[w] := true;
  end;
endruleset;

-- uncorrectable error in a register copy
ruleset c: Copy; r: RegIdx do
  rule "register copy error"
    ckpt_flip_left = 1 & pipe != Halted
  ==>
  begin
    ckpt_flip_left := 0;
    copy_bad[c][r] := true;
  end;
endruleset;

-- uncorrectable error in a log word
ruleset i: LogIdx do
  rule "log word error"
    ckpt_flip_left = 1 & pipe != Halted & i < log_count
  ==>
  begin
    ckpt_flip_left := 0;
    log_bad[i] := true;
  end;
endruleset;

-- uncore takes the bus request
rule "uncore accepts"
  bus_req
==>
begin
  if uncore_busy then
    error "bus request while the uncore is busy";
  endif;
  bus_req := false;
  uncore_busy := true;
  uncore_local := bus_req_local;
  undefine bus_req_local;
end;

-- uncore completes, with an AHB error response at most once
ruleset failed: boolean do
  rule "uncore completes"
    uncore_busy & (failed -> (!uncore_local & bus_error_left = 1))
  ==>
  begin
    if failed then
      bus_error_left := 0;
      bus_error_latch := true;
      ahb_error_seen := true;
    endif;
    uncore_busy := false;
    undefine uncore_local;
    assert !bus_ack "bus acknowledge overrun";
    bus_ack := true;
  end;
endruleset;

-- bus port takes the acknowledge
rule "bus port acknowledge"
  bus_ack
==>
begin
  if !port_busy then
    error "bus acknowledge while the port is idle";
  endif;
  bus_ack := false;
  port_busy := false;
end;

-- program end or fatal halt, then core reset
rule "end of run"
  (pipe = Halted | (pipe = Run & pc = PROG))
  & !port_busy & !bus_req & !bus_ack & !uncore_busy
  & (pipe = Halted | fifo_count = 0)
  & isundefined(to_engine) & isundefined(to_pipe)
==>
begin
  if pipe = Run then
    for p: PosIdx do
      if prog[p].op = BusAhb | prog[p].op = BusLocal then
        assert released[p] "bus write never released";
      endif;
    endfor;
  endif;
  assert ahb_error_seen -> bus_error_latch "AHB error lost";
  init();
end;

-- valid words hold the program's values
invariant "valid data"
  (pipe = Run | pipe = WaitCkpt | pipe = Release)
  -> forall w: WordIdx do bad[w] | same_word(mem[w], golden[w]) endforall;

-- log accounting
invariant "log count"
  (pipe = Run | pipe = WaitCkpt | pipe = Release) & isundefined(to_pipe)
  -> log_used = log_count + fifo_count;

-- no write lands in the newest copy
invariant "engine owns the older copy"
  engine = Ckpt -> !(copies[target].valid & target = newest());
