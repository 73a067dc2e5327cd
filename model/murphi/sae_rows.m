-- Olathe-SAE row lifecycle

-- Cut down to two lanes, beats of two slots, windows of four rows and rows of
-- one or two groups. A lane reads a whole group in one step and its pop returns
-- the credit at once, so rd_busy, the L2 and L3 stages, the candidate list and
-- the queued-nonzero counts are left out, and any eligible lane may take a new
-- row. The lane's result register and its collection chain are one stage
-- (lane 0 west, lane 1 east), and the per-parity race at the tracker is an
-- interleaving of single writes. A block arrives and loads as a whole. Data
-- values are not modelled. Every row and group carries its true job, row and
-- window, and the checks compare them with what the engine computed. Every rule
-- but the last consumes stream, blocks or rows, so a state with no rule enabled
-- before the last result is a deadlock.

const
  LANES : 2;
  SLOTS : 2;
  FIFO_DEPTH : 2;
  WINDOW_ROWS : 4;
  JOBS : 2;
  MAX_ROWS : 5;
  JOB0_ROWS_MIN : 5;
  JOB0_ROWS_MAX : 5;
  JOB1_ROWS_MIN : 1;
  JOB1_ROWS_MAX : 2;
  JOB2_ROWS_MIN : 1;
  JOB2_ROWS_MAX : 1;
  EMPTY_SLOTS : 1;
  ROW_CHOICES : 2;

  -- Engine and host rules, true in the design
  PARTIAL_ISSUE : true;
  JOB_GATE : true;
  WINDOW_LIMIT : true;
  WINDOW_MATCH_CURRENT_JOB : true;
  HOST_WINDOW_RULE : true;

  WINDOWS_PER_JOB : (MAX_ROWS + WINDOW_ROWS - 1) / WINDOW_ROWS;
  MAX_WINDOWS : JOBS * WINDOWS_PER_JOB;
  MAX_PAIRS : (MAX_ROWS + 1) / 2;
  CHOICES : 2 + ROW_CHOICES * MAX_ROWS;

type
  Lane : 0..LANES - 1;
  SlotIndex : 0..SLOTS - 1;
  Job : 0..JOBS - 1;
  JobCount : 0..JOBS;
  Row : 0..MAX_ROWS - 1;
  RowCount : 0..MAX_ROWS;
  Place : 0..WINDOW_ROWS - 1;
  Bit : 0..1;
  WindowIndex : 0..WINDOWS_PER_JOB - 1;
  WindowSeq : 0..MAX_WINDOWS - 1;
  WindowCount : 0..MAX_WINDOWS;
  Pair : 0..MAX_PAIRS;
  Choice : 0..CHOICES - 1;
  Credit : 0..FIFO_DEPTH;
  Entry : 0..FIFO_DEPTH - 1;
  BeatCount : 0..2;
  BeatIndex : 0..1;

  RowState : enum { ROW_IDLE, ROW_OPEN, ROW_DONE };

  Host : record
    job : JobCount;
    row : array [Row] of RowState;
    job_end_due : boolean;
    empty_left : 0..EMPTY_SLOTS;
  end;

  Slot : record
    group : boolean;
    job_end : boolean;
    row : Row;
    row_end : boolean;
    job : Job;
    first : boolean;
    window : WindowSeq;
  end;

  Beat : array [SlotIndex] of Slot;

  Group : record
    tag : Bit;
    buf : Bit;
    row : Row;
    row_end : boolean;
    job : Job;
    window : WindowSeq;
  end;

  LaneState : record
    count : Credit;
    fifo : array [Entry] of Group;
  end;

  OpenRow : record
    valid : boolean;
    tag : Bit;
    row : Row;
    buf : Bit;
    job : Job;
    window : WindowSeq;
  end;

  Window : record
    valid : boolean;
    current_job : boolean;
    tag : Bit;
    index : WindowIndex;
    seq : WindowSeq;
  end;

  ChainSlot : record
    valid : boolean;
    row : Group;
  end;

var
  -- Host
  job_rows : array [Job] of RowCount;
  host : Host;
  blocks_sent : JobCount;
  jobs_received : JobCount;

  -- Dispatcher
  skid : array [BeatIndex] of Beat;
  skid_count : BeatCount;
  issued : array [SlotIndex] of boolean;
  dispatch_job : JobCount;
  dispatch_rows : RowCount;
  credit : array [Lane] of Credit;
  open_row : array [Lane] of OpenRow;
  window : array [Bit] of Window;
  windows_in_flight : WindowCount;
  next_window : WindowCount;
  unpopped : array [Bit] of 0..LANES * FIFO_DEPTH;

  -- Block stage and register files
  stage_valid : boolean;
  stage_block : Job;
  load_valid : boolean;
  load_block : Job;
  rf_block : JobCount;
  rf_tag : Bit;

  -- Lanes and collection
  lane : array [Lane] of LaneState;
  chain : array [Lane] of array [Bit] of ChainSlot;

  -- Tracker
  present : array [Bit] of array [Place] of boolean;
  stored : array [Bit] of array [Place] of Group;
  tracker_window : WindowCount;
  tracker_job : JobCount;
  tracker_pair : Pair;
  row_count_known : array [Job] of boolean;
  row_count : array [Job] of RowCount;
  out_count : BeatCount;
  out_job_end : array [BeatIndex] of boolean;

-- Stream helpers

function WindowBase(j : Job) : WindowCount;
var base : WindowCount;
begin
  base := 0;
  for i : Job do
    if i < j then
      base := base + (job_rows[i] + WINDOW_ROWS - 1) / WINDOW_ROWS;
    end;
  end;
  return base;
end;

function OpenCount(h : Host) : RowCount;
var n : RowCount;
begin
  n := 0;
  for r : Row do
    if h.row[r] = ROW_OPEN then
      n := n + 1;
    end;
  end;
  return n;
end;

function AllRowsDone(h : Host) : boolean;
begin
  for r : Row do
    if r < job_rows[h.job] & h.row[r] != ROW_DONE then
      return false;
    end;
  end;
  return true;
end;

-- Check that a new row may start here under the window rules
function WindowAllows(h : Host; r : Row) : boolean;
begin
  for q : Row do
    if q < job_rows[h.job] then
      if q / WINDOW_ROWS < r / WINDOW_ROWS & h.row[q] = ROW_IDLE then
        return false;
      end;
      if HOST_WINDOW_RULE & q / WINDOW_ROWS + 2 <= r / WINDOW_ROWS & h.row[q] != ROW_DONE then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Apply one slot choice to a host state, or report it illegal
procedure ApplyChoice(var h : Host; c : Choice; var ok : boolean; var s : Slot);
var r : Row;
var kind : 0..2;
begin
  ok := false;
  undefine s;
  s.group := false;
  s.job_end := false;

  -- Empty slots
  if c = 0 then
    if h.job_end_due then
      return;
    end;
    if h.job < JOBS then
      if h.empty_left = 0 then
        return;
      end;
      h.empty_left := h.empty_left - 1;
      s.job := h.job;
    end;
    ok := true;
    return;
  end;
  if c = 1 then
    if !h.job_end_due then
      return;
    end;
    s.job := h.job;
    s.job_end := true;
    h.job_end_due := false;
    h.job := h.job + 1;
    for q : Row do
      h.row[q] := ROW_IDLE;
    end;
    ok := true;
    return;
  end;

  -- Groups
  if h.job = JOBS | h.job_end_due then
    return;
  end;
  r := (c - 2) / ROW_CHOICES;
  kind := (c - 2) % ROW_CHOICES;
  if r >= job_rows[h.job] | h.row[r] = ROW_DONE then
    return;
  end;
  if h.row[r] = ROW_OPEN & kind = 1 then
    return;
  end;
  if h.row[r] = ROW_IDLE then
    if OpenCount(h) >= LANES | !WindowAllows(h, r) then
      return;
    end;
  end;
  s.group := true;
  s.row := r;
  s.job := h.job;
  s.first := h.row[r] = ROW_IDLE;
  s.window := WindowBase(h.job) + r / WINDOW_ROWS;
  s.row_end := kind != 1;
  if kind = 1 then
    h.row[r] := ROW_OPEN;
  else
    h.row[r] := ROW_DONE;
  end;

  -- Place the job end on this group or defer it to an empty slot
  if AllRowsDone(h) then
    if kind = 2 then
      h.job_end_due := true;
    else
      s.job_end := true;
      h.job := h.job + 1;
      for q : Row do
        h.row[q] := ROW_IDLE;
      end;
    end;
  elsif kind = 2 then
    return;
  end;
  ok := true;
end;

function BeatLegal(c0 : Choice; c1 : Choice) : boolean;
var h : Host;
var ok : boolean;
var s0 : Slot;
var s1 : Slot;
begin
  h := host;
  ApplyChoice(h, c0, ok, s0);
  if !ok then
    return false;
  end;
  ApplyChoice(h, c1, ok, s1);
  if !ok then
    return false;
  end;
  if !s0.group & !s0.job_end & !s1.group & !s1.job_end then
    return false;
  end;
  if s0.group & s1.group then
    if s0.job = s1.job & s0.row = s1.row then
      return false;
    end;
  end;
  return true;
end;

-- Dispatcher helpers

function Tag(j : JobCount) : Bit;
begin
  return j % 2;
end;

function BlocksLoaded() : JobCount;
begin
  if rf_block = JOBS then
    return 0;
  end;
  return rf_block + 1;
end;

function HitLane(tag : Bit; r : Row) : 0..LANES;
begin
  for l : Lane do
    if open_row[l].valid then
      if open_row[l].tag = tag & open_row[l].row = r then
        return l;
      end;
    end;
  end;
  return LANES;
end;

function WindowMatch(tag : Bit; index : WindowIndex) : 0..2;
begin
  for b : Bit do
    if window[b].valid then
      if (window[b].current_job | !WINDOW_MATCH_CURRENT_JOB) & window[b].tag = tag & window[b].index = index then
        return b;
      end;
    end;
  end;
  return 2;
end;

-- Check one slot against the dispatcher state, with lane l offered for a new row
function SlotReady(s : Slot; j : JobCount; l : Lane) : boolean;
var hit : 0..LANES;
begin
  if !s.group then
    return l = 0;
  end;
  if JOB_GATE & BlocksLoaded() < j then
    return false;
  end;
  hit := HitLane(Tag(j), s.row);
  if hit < LANES then
    return l = 0 & credit[hit] > 0;
  end;
  if open_row[l].valid | credit[l] = 0 then
    return false;
  end;
  if WINDOW_LIMIT & WindowMatch(Tag(j), s.row / WINDOW_ROWS) = 2 & windows_in_flight >= 2 then
    return false;
  end;
  return true;
end;

function NewRow(s : Slot; j : JobCount) : boolean;
begin
  return s.group & HitLane(Tag(j), s.row) = LANES;
end;

function NextSlot() : SlotIndex;
begin
  for i : SlotIndex do
    if !issued[i] then
      return i;
    end;
  end;
  return SLOTS - 1;
end;

procedure IssueSlot(i : SlotIndex; l : Lane);
var s : Slot;
var g : Group;
var hit : 0..LANES;
var target : Lane;
var b : 0..2;
begin
  s := skid[0][i];
  if s.group | s.job_end then
    assert s.job = dispatch_job "slot job differs from the dispatcher's job count";
  end;

  if s.group then
    undefine g;
    g.tag := Tag(dispatch_job);
    g.row := s.row;
    g.row_end := s.row_end;
    g.job := s.job;
    g.window := s.window;
    hit := HitLane(g.tag, s.row);

    -- Continue an open row
    if hit < LANES then
      assert !s.first "new row taken as a hit on an open row";
      assert open_row[hit].job = s.job "group joined another job's open row";
      target := hit;
      g.buf := open_row[hit].buf;

    -- Start a new row, opening a window if needed
    else
      assert s.first "later group of a row taken as a new row";
      target := l;
      b := WindowMatch(g.tag, s.row / WINDOW_ROWS);
      if b = 2 then
        b := next_window % 2;
        assert next_window = s.window "window opened out of sequence";
        window[b].valid := true;
        window[b].current_job := true;
        window[b].tag := g.tag;
        window[b].index := s.row / WINDOW_ROWS;
        window[b].seq := next_window;
        next_window := next_window + 1;
        windows_in_flight := windows_in_flight + 1;
      end;
      assert window[b].seq = s.window "row assigned to another window's buffer";
      g.buf := b;
    end;

    -- Write the lane FIFO
    assert lane[target].count < FIFO_DEPTH "lane FIFO overflow";
    lane[target].fifo[lane[target].count] := g;
    lane[target].count := lane[target].count + 1;
    credit[target] := credit[target] - 1;
    unpopped[g.tag] := unpopped[g.tag] + 1;

    -- Track the open row
    if s.row_end then
      undefine open_row[target];
      open_row[target].valid := false;
      dispatch_rows := dispatch_rows + 1;
    else
      open_row[target].valid := true;
      open_row[target].tag := g.tag;
      open_row[target].row := g.row;
      open_row[target].buf := g.buf;
      open_row[target].job := g.job;
      open_row[target].window := g.window;
    end;
  end;

  -- Close the job and send its row count to the tracker
  if s.job_end then
    row_count[dispatch_job] := dispatch_rows;
    row_count_known[dispatch_job] := true;
    dispatch_rows := 0;
    dispatch_job := dispatch_job + 1;
    for w : Bit do
      if window[w].valid then
        window[w].current_job := false;
      end;
    end;
  end;

  -- Retire the slot and the beat
  issued[i] := true;
  if i = SLOTS - 1 then
    skid[0] := skid[1];
    undefine skid[1];
    skid_count := skid_count - 1;
    for k : SlotIndex do
      issued[k] := false;
    end;
  end;
end;

-- Block helpers

function Grant() : boolean;
begin
  if load_valid | !stage_valid then
    return false;
  end;
  if rf_block = JOBS then
    return true;
  end;
  return dispatch_job > rf_block & unpopped[rf_tag] = 0;
end;

procedure StartLoad();
begin
  load_valid := true;
  load_block := stage_block;
  stage_valid := false;
  undefine stage_block;
end;

-- Tracker helpers

function PairReady() : boolean;
var b : Bit;
var even : Place;
var last : boolean;
begin
  if tracker_job = JOBS | out_count = 2 then
    return false;
  end;
  b := tracker_window % 2;
  even := (2 * tracker_pair) % WINDOW_ROWS;
  if !present[b][even] then
    return false;
  end;
  last := row_count_known[tracker_job] & 2 * tracker_pair + 2 >= row_count[tracker_job];
  if !present[b][even + 1] & !(row_count_known[tracker_job] & 2 * tracker_pair + 1 = row_count[tracker_job]) then
    return false;
  end;
  if last & stage_valid then
    if stage_block = tracker_job + 1 then
      return false;
    end;
  end;
  return true;
end;

function Done() : boolean;
begin
  return jobs_received = JOBS & skid_count = 0;
end;

-- Reset

ruleset n0 : JOB0_ROWS_MIN..JOB0_ROWS_MAX; n1 : JOB1_ROWS_MIN..JOB1_ROWS_MAX; n2 : JOB2_ROWS_MIN..JOB2_ROWS_MAX do
  startstate "reset"
  begin
    undefine job_rows;
    for j : Job do
      if j = 0 then
        job_rows[j] := n0;
      elsif j = 1 then
        job_rows[j] := n1;
      else
        job_rows[j] := n2;
      end;
    end;

    undefine host;
    host.job := 0;
    for r : Row do
      host.row[r] := ROW_IDLE;
    end;
    host.job_end_due := false;
    host.empty_left := EMPTY_SLOTS;
    blocks_sent := 0;
    jobs_received := 0;

    undefine skid;
    skid_count := 0;
    for i : SlotIndex do
      issued[i] := false;
    end;
    dispatch_job := 0;
    dispatch_rows := 0;
    for l : Lane do
      credit[l] := FIFO_DEPTH;
      undefine open_row[l];
      open_row[l].valid := false;
    end;
    for b : Bit do
      undefine window[b];
      window[b].valid := false;
      unpopped[b] := 0;
    end;
    windows_in_flight := 0;
    next_window := 0;

    stage_valid := false;
    undefine stage_block;
    load_valid := false;
    undefine load_block;
    rf_block := JOBS;
    rf_tag := 1;

    for l : Lane do
      undefine lane[l];
      lane[l].count := 0;
      for p : Bit do
        undefine chain[l][p];
        chain[l][p].valid := false;
      end;
    end;

    undefine stored;
    for b : Bit do
      for q : Place do
        present[b][q] := false;
      end;
    end;
    tracker_window := 0;
    tracker_job := 0;
    tracker_pair := 0;
    undefine row_count;
    for j : Job do
      row_count_known[j] := false;
    end;
    out_count := 0;
    undefine out_job_end;
  end;
end;

-- Host sends a beat

ruleset c0 : Choice; c1 : Choice do
  rule "host sends beat"
    skid_count < 2 & BeatLegal(c0, c1)
  ==>
  var ok : boolean;
  var s : Slot;
  begin
    ApplyChoice(host, c0, ok, s);
    skid[skid_count][0] := s;
    ApplyChoice(host, c1, ok, s);
    skid[skid_count][1] := s;
    skid_count := skid_count + 1;
  end;
end;

-- Host sends a block

rule "host sends block"
  blocks_sent < JOBS & (blocks_sent < 2 | jobs_received + 1 >= blocks_sent)
==>
begin
  -- Start the staged block in the same cycle if the grant allows, as its words leave
  if stage_valid & Grant() then
    StartLoad();
  end;
  if stage_valid then
    error "block dropped, stage FIFO full";
  end;
  stage_valid := true;
  stage_block := blocks_sent;
  blocks_sent := blocks_sent + 1;
end;

-- Block load

rule "block load starts"
  Grant()
==>
begin
  StartLoad();
end;

rule "block load ends"
  load_valid
==>
begin
  rf_block := load_block;
  rf_tag := load_block % 2;
  load_valid := false;
  undefine load_block;
end;

-- Dispatcher issue

ruleset l : Lane do
  rule "issue slot"
    PARTIAL_ISSUE & skid_count > 0 & SlotReady(skid[0][NextSlot()], dispatch_job, l)
  ==>
  begin
    IssueSlot(NextSlot(), l);
  end;
end;

-- A whole beat is checked against the state before the beat
ruleset l0 : Lane; l1 : Lane do
  rule "issue whole beat"
    !PARTIAL_ISSUE & skid_count > 0
    & SlotReady(skid[0][0], dispatch_job, l0)
    & SlotReady(skid[0][1], dispatch_job + (skid[0][0].job_end ? 1 : 0), l1)
    & !(NewRow(skid[0][0], dispatch_job) & NewRow(skid[0][1], dispatch_job + (skid[0][0].job_end ? 1 : 0)) & l0 = l1)
  ==>
  begin
    IssueSlot(0, l0);
    IssueSlot(1, l1);
  end;
end;

-- Lanes

ruleset l : Lane do
  rule "lane reads group"
    lane[l].count > 0 & lane[l].fifo[0].tag = rf_tag
    & (!lane[l].fifo[0].row_end | !chain[l][lane[l].fifo[0].row % 2].valid)
  ==>
  var g : Group;
  begin
    g := lane[l].fifo[0];
    assert !load_valid "register file read during a block load";
    assert rf_block = g.job "row computed against another job's block";

    -- Pop the group and return its credit
    lane[l].fifo[0] := lane[l].fifo[1];
    undefine lane[l].fifo[1];
    lane[l].count := lane[l].count - 1;
    credit[l] := credit[l] + 1;
    unpopped[g.tag] := unpopped[g.tag] - 1;

    -- Move a finished row into the collection stage
    if g.row_end then
      chain[l][g.row % 2].valid := true;
      chain[l][g.row % 2].row := g;
    end;
  end;
end;

-- Tracker

ruleset c : Lane; p : Bit do
  rule "tracker writes row"
    chain[c][p].valid
  ==>
  var g : Group;
  var q : Place;
  var owner : 0..MAX_WINDOWS + 1;
  begin
    g := chain[c][p].row;
    q := g.row % WINDOW_ROWS;
    if present[g.buf][q] then
      error "finished row dropped, tracker place full";
    end;
    if g.buf = tracker_window % 2 then
      owner := tracker_window;
    else
      owner := tracker_window + 1;
    end;
    assert g.window = owner "row written into another window's buffer";
    present[g.buf][q] := true;
    stored[g.buf][q] := g;
    chain[c][p].valid := false;
    undefine chain[c][p].row;
  end;
end;

rule "tracker releases pair"
  PairReady()
==>
var b : Bit;
var q : Place;
var last : boolean;
begin
  b := tracker_window % 2;
  q := (2 * tracker_pair) % WINDOW_ROWS;
  last := row_count_known[tracker_job] & 2 * tracker_pair + 2 >= row_count[tracker_job];

  -- Check the rows against original order
  assert stored[b][q].job = tracker_job & stored[b][q].row = 2 * tracker_pair "released row out of order";
  if present[b][q + 1] then
    assert stored[b][q + 1].job = tracker_job & stored[b][q + 1].row = 2 * tracker_pair + 1 "released row out of order";
  end;
  assert last = (2 * tracker_pair + 2 >= job_rows[tracker_job]) "job end flag on the wrong result beat";

  -- Read both places into the output skid buffer
  out_job_end[out_count] := last;
  out_count := out_count + 1;
  present[b][q] := false;
  undefine stored[b][q];
  present[b][q + 1] := false;
  undefine stored[b][q + 1];

  -- Free the window after its last pair
  if last | q + 2 = WINDOW_ROWS then
    assert windows_in_flight > 0 "window count underflow";
    windows_in_flight := windows_in_flight - 1;
    if window[b].valid then
      if window[b].seq = tracker_window then
        undefine window[b];
        window[b].valid := false;
      end;
    end;
    tracker_window := tracker_window + 1;
  end;
  if last then
    tracker_job := tracker_job + 1;
    tracker_pair := 0;
  else
    tracker_pair := tracker_pair + 1;
  end;
end;

rule "host takes result beat"
  out_count > 0
==>
begin
  if out_job_end[0] then
    jobs_received := jobs_received + 1;
  end;
  if out_count = 2 then
    out_job_end[0] := out_job_end[1];
  else
    undefine out_job_end[0];
  end;
  undefine out_job_end[1];
  out_count := out_count - 1;
end;

rule "stream complete"
  Done()
==>
begin
end;

-- Checks

invariant "released jobs never pass the tracker"
  jobs_received <= tracker_job;

invariant "engine empty after the last result"
  jobs_received = JOBS ->
    (windows_in_flight = 0
     & forall l : Lane do lane[l].count = 0 & !chain[l][0].valid & !chain[l][1].valid end
     & forall b : Bit do forall q : Place do !present[b][q] end end);
