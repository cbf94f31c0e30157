const
  SOURCES : 2;           -- 0 fold accumulate, 1 fold read
  DEPTH : 2;             -- queue entries per source
  ADDRESSES : 2;
  TOP : 3;               -- largest half value, adds saturate here
  OPERATIONS : 5;        -- operations issued in one run
  VARIANT : 0;           -- 0 as specified, 1 no forwarding into the read stage,
                         -- 2 forwarding of the returned sum, 3 no forwarding into the add stage

  ACCUMULATE_CHOICES : 16;
  READ_CHOICES : 6;

type
  source_t : 0..SOURCES - 1;
  queue_index_t : 0..DEPTH - 1;
  queue_count_t : 0..DEPTH;
  address_t : 0..ADDRESSES - 1;
  half_t : 0..1;
  value_t : 0..TOP;

  word_t : array [half_t] of value_t;

  operation_t : record
    source : source_t;
    address : address_t;
    add : array [half_t] of 0..1;
    clear_half : array [half_t] of boolean;
    returns : boolean;
    expect_sum : word_t;      -- ghost, from the reference at issue
    expect_write : word_t;    -- ghost
  end;

  stage_t : record
    valid : boolean;
    operation : operation_t;
    data : word_t;            -- read stage: SRAM output, add stage: operand
    write : word_t;           -- return stage: written-back word
  end;

  queue_t : record
    count : queue_count_t;
    entry : array [queue_index_t] of operation_t;
  end;

var
  queue : array [source_t] of queue_t;
  priority : source_t;
  arbitration : stage_t;
  read_stage : stage_t;
  add_stage : stage_t;
  return_stage : stage_t;
  memory : array [address_t] of word_t;
  saturated : boolean;
  reference : array [address_t] of word_t;
  reference_saturated : boolean;
  issued : 0..OPERATIONS;

-- HELPERS

function saturate(a : value_t; b : 0..1) : value_t;
begin
  if a + b > TOP then
    return TOP;
  end;
  return a + b;
end;

-- Accumulates add one to each half they carry and clear their final halves,
-- which are a subset of them. Reads add zero and clear their own halves.
function make_operation(s : source_t; choice : 0..ACCUMULATE_CHOICES - 1) : operation_t;
var
  o : operation_t;
  mask : 0..3;
  clear_mask : 0..3;
begin
  o.source := s;
  if s = 0 then
    o.address := choice / 8;
    switch choice % 8
      case 0: mask := 1; clear_mask := 0;
      case 1: mask := 1; clear_mask := 1;
      case 2: mask := 2; clear_mask := 0;
      case 3: mask := 2; clear_mask := 2;
      case 4: mask := 3; clear_mask := 0;
      case 5: mask := 3; clear_mask := 1;
      case 6: mask := 3; clear_mask := 2;
    else
      mask := 3; clear_mask := 3;
    end;
  else
    o.address := choice / 3;
    mask := 0;
    clear_mask := choice % 3 + 1;
  end;
  for h : half_t do
    o.add[h] := (mask >> h) & 1;
    o.clear_half[h] := ((clear_mask >> h) & 1) = 1;
  end;
  o.returns := s = 1 | clear_mask != 0;
  undefine o.expect_sum;
  undefine o.expect_write;
  return o;
end;

procedure clear_stage(var stage : stage_t);
begin
  stage.valid := false;
  undefine stage.operation;
  undefine stage.data;
  undefine stage.write;
end;

-- Applies the operation to the reference in issue order.
procedure issue(var o : operation_t);
var
  sum : value_t;
begin
  for h : half_t do
    sum := saturate(reference[o.address][h], o.add[h]);
    if reference[o.address][h] + o.add[h] > TOP then
      reference_saturated := true;
    end;
    o.expect_sum[h] := sum;
    if o.clear_half[h] then
      o.expect_write[h] := 0;
    else
      o.expect_write[h] := sum;
    end;
    reference[o.address][h] := o.expect_write[h];
  end;
  issued := issued + 1;
end;

procedure push(s : source_t; o : operation_t);
begin
  assert queue[s].count < DEPTH "queue overflow";
  queue[s].entry[queue[s].count] := o;
  queue[s].count := queue[s].count + 1;
end;

procedure pop(s : source_t);
begin
  for i := 0 to DEPTH - 2 do
    queue[s].entry[i] := queue[s].entry[i + 1];
  end;
  undefine queue[s].entry[DEPTH - 1];
  queue[s].count := queue[s].count - 1;
end;

function pipeline_empty() : boolean;
begin
  return !arbitration.valid & !read_stage.valid & !add_stage.valid & !return_stage.valid
         & forall s : source_t do queue[s].count = 0 endforall;
end;

-- START STATE

startstate "banks cleared"
begin
  for s : source_t do
    queue[s].count := 0;
    undefine queue[s].entry;
  end;
  priority := 0;
  clear_stage(arbitration);
  clear_stage(read_stage);
  clear_stage(add_stage);
  clear_stage(return_stage);
  for a : address_t do
    for h : half_t do
      memory[a][h] := 0;
      reference[a][h] := 0;
    end;
  end;
  saturated := false;
  reference_saturated := false;
  issued := 0;
end;

-- CLOCK

-- One rule firing is one clock cycle. A choice of 0 means that the source
-- sends nothing, and choice c > 0 sends operation c - 1.
ruleset request0 : 0..ACCUMULATE_CHOICES; request1 : 0..READ_CHOICES do
  rule "cycle"
    (request0 = 0 | (queue[0].count < DEPTH & issued + queue[0].count + queue[1].count < OPERATIONS))
    & (request1 = 0 | (queue[1].count < DEPTH & issued + queue[0].count + queue[1].count
                       + (request0 = 0 ? 0 : 1) < OPERATIONS))
  ==>
  var
    incoming : array [source_t] of operation_t;
    has_incoming : array [source_t] of boolean;
    candidate : array [source_t] of boolean;
    grant : source_t;
    granted : boolean;
    sum : word_t;
    write : word_t;
    operand : word_t;
    forwarded : word_t;
    next_add : stage_t;
    next_return : stage_t;
    sram_data : word_t;
  begin
    -- inputs from the links
    has_incoming[0] := request0 != 0;
    has_incoming[1] := request1 != 0;
    if request0 != 0 then
      incoming[0] := make_operation(0, request0 - 1);
    else
      undefine incoming[0];
    end;
    if request1 != 0 then
      incoming[1] := make_operation(1, request1 - 1);
    else
      undefine incoming[1];
    end;

    -- RETURN STAGE
    if return_stage.valid & return_stage.operation.returns then
      for h : half_t do
        if return_stage.data[h] != return_stage.operation.expect_sum[h] then
          error "return carries a wrong sum";
        end;
      end;
    end;

    -- ADD STAGE
    clear_stage(next_return);
    if add_stage.valid then
      operand := add_stage.data;
      if VARIANT != 3 & return_stage.valid
         & return_stage.operation.address = add_stage.operation.address then
        if VARIANT = 2 then
          operand := return_stage.data;
        else
          operand := return_stage.write;
        end;
      end;
      for h : half_t do
        sum[h] := saturate(operand[h], add_stage.operation.add[h]);
        if operand[h] + add_stage.operation.add[h] > TOP then
          saturated := true;
        end;
        if add_stage.operation.clear_half[h] then
          write[h] := 0;
        else
          write[h] := sum[h];
        end;
      end;
      if sum != add_stage.operation.expect_sum then
        error "add stage misses an earlier operation on its word";
      end;
      if write != add_stage.operation.expect_write then
        error "clear mask not applied";
      end;
      next_return.valid := true;
      next_return.operation := add_stage.operation;
      next_return.data := sum;
      next_return.write := write;
    end;

    -- READ STAGE
    -- The operation two ahead wrote its word at the edge of this read, and
    -- the SRAM returned old data, so take its written word from the return
    -- stage. The operation one ahead is caught in the add stage next cycle.
    clear_stage(next_add);
    if read_stage.valid then
      forwarded := read_stage.data;
      if VARIANT != 1 & return_stage.valid
         & return_stage.operation.address = read_stage.operation.address then
        if VARIANT = 2 then
          forwarded := return_stage.data;
        else
          forwarded := return_stage.write;
        end;
      end;
      next_add.valid := true;
      next_add.operation := read_stage.operation;
      next_add.data := forwarded;
    end;

    -- SRAM read and write at the edge, read returns old data
    if arbitration.valid then
      sram_data := memory[arbitration.operation.address];
    end;
    if add_stage.valid then
      memory[add_stage.operation.address] := write;
    end;

    -- advance
    return_stage := next_return;
    add_stage := next_add;
    if arbitration.valid then
      read_stage.valid := true;
      read_stage.operation := arbitration.operation;
      read_stage.data := sram_data;
      undefine read_stage.write;
    else
      clear_stage(read_stage);
    end;

    -- ARBITRATION with bypass of an empty queue
    for s : source_t do
      candidate[s] := queue[s].count > 0 | has_incoming[s];
    end;
    granted := false;
    if candidate[priority] then
      grant := priority;
      granted := true;
    elsif candidate[1 - priority] then
      grant := 1 - priority;
      granted := true;
    end;

    clear_stage(arbitration);
    if granted then
      arbitration.valid := true;
      if queue[grant].count > 0 then
        arbitration.operation := queue[grant].entry[0];
        pop(grant);
        if has_incoming[grant] then
          push(grant, incoming[grant]);
        end;
      else
        arbitration.operation := incoming[grant];
      end;
      issue(arbitration.operation);
      priority := 1 - grant;
    end;
    for s : source_t do
      if has_incoming[s] & !(granted & s = grant) then
        push(s, incoming[s]);
      end;
    end;
  end;
endruleset;

-- PROPERTIES

invariant "every word holds the sum of its operations"
  !pipeline_empty()
  | forall a : address_t do memory[a] = reference[a] endforall;

invariant "saturation flag matches"
  !pipeline_empty() | saturated = reference_saturated;
