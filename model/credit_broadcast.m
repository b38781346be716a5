const
  PARTS : 2;
  LAYERS : 2;
  FIFO_DEPTH : 3;
  SLOTS : 2;
  STORE_ENTRIES : 1;

  -- fault switches, off in the checked model
  CREDIT_EXTRA : 0;
  EARLY_CREDIT : false;

  CREDITS : SLOTS + CREDIT_EXTRA;

type
  part_t : 0..PARTS-1;
  layer_t : 0..LAYERS-1;
  mask_t : 0..(1 << (PARTS * LAYERS)) - 1;
  entry_t : 0..STORE_ENTRIES-1;
  mark_t : 0..2;
  credit_t : 0..CREDITS;

  local_mask_t : array [layer_t] of boolean;


  body_t : record
    layers : local_mask_t;
    mark : mark_t;
  end;

  store_entry_t : record
    mark : mark_t;
    pending : 0..LAYERS;
  end;

  partition_t : record
    returning : 0..CREDITS;
    landing : array [0..SLOTS-1] of body_t;
    landing_count : 0..SLOTS;
    store : array [entry_t] of store_entry_t;
    queue : array [layer_t] of array [0..STORE_ENTRIES-1] of entry_t;
    queue_count : array [layer_t] of 0..STORE_ENTRIES;
  end;

var
  -- entries keep only their marks. Nothing reads a mask before the head, so
  -- the mask is chosen when an entry becomes the head and then held.
  fifo : array [0..FIFO_DEPTH-1] of mark_t;
  fifo_count : 0..FIFO_DEPTH;
  head_valid : boolean;
  head_mask : array [part_t] of local_mask_t;
  credits : array [part_t] of credit_t;
  part : array [part_t] of partition_t;

  -- mark 1 is the tracked primitive, mark 2 every primitive accepted after it
  tracking : boolean;
  expected : array [part_t] of local_mask_t;

function bit(value : mask_t; position : 0..PARTS*LAYERS-1) : boolean;
begin
  return ((value >> position) & 1) = 1;
end;

function any_layer(layers : local_mask_t) : boolean;
begin
  return exists k : layer_t do layers[k] end;
end;

function count_layers(layers : local_mask_t) : 0..LAYERS;
var total : 0..LAYERS;
begin
  total := 0;
  for k : layer_t do
    if layers[k] then total := total + 1; end;
  end;
  return total;
end;

function nothing_expected() : boolean;
begin
  return forall p : part_t do forall k : layer_t do !expected[p][k] end end;
end;

function all_empty() : boolean;
begin
  return fifo_count = 0 &
    forall p : part_t do
      part[p].landing_count = 0 &
      (forall k : layer_t do part[p].queue_count[k] = 0 end) &
      (forall e : entry_t do part[p].store[e].pending = 0 end)
    end;
end;

-- once the tracked primitive is out, later primitives are plain again
procedure retire_marks();
begin
  if tracking & nothing_expected() &
     forall i : 0..FIFO_DEPTH-1 do i >= fifo_count | fifo[i] != 1 end then
    tracking := false;
    for i : 0..FIFO_DEPTH-1 do
      if i < fifo_count then
        fifo[i] := 0;
      end;
    end;
    for p : part_t do
      for i : 0..SLOTS-1 do
        if i < part[p].landing_count then
          part[p].landing[i].mark := 0;
        end;
      end;
      for e : entry_t do
        if part[p].store[e].pending > 0 then
          part[p].store[e].mark := 0;
        end;
      end;
    end;
  end;
end;

startstate "reset"
begin
  undefine fifo;
  fifo_count := 0;
  head_valid := false;
  undefine head_mask;
  for p : part_t do
    credits[p] := CREDITS;
    undefine part[p];
    part[p].returning := 0;
    part[p].landing_count := 0;
    for e : entry_t do
      part[p].store[e].pending := 0;
    end;
    for k : layer_t do
      part[p].queue_count[k] := 0;
    end;
  end;
  tracking := false;
  for p : part_t do for k : layer_t do
    expected[p][k] := false;
  end end;
end;

-- geometry port
ruleset track : boolean do
  rule "accept"
    fifo_count < FIFO_DEPTH & !(track & tracking)
  ==>
  begin
    if track then
      tracking := true;
      fifo[fifo_count] := 1;
    elsif tracking then
      fifo[fifo_count] := 2;
    else
      fifo[fifo_count] := 0;
    end;
    fifo_count := fifo_count + 1;
  end;
end;

ruleset mask : mask_t do
  rule "new head"
    !head_valid & fifo_count > 0 & (mask != 0 | fifo[0] != 1)
  ==>
  begin
    head_valid := true;
    for p : part_t do for k : layer_t do
      head_mask[p][k] := bit(mask, LAYERS * p + k);
      if fifo[0] = 1 then
        expected[p][k] := bit(mask, LAYERS * p + k);
      end;
    end end;
  end;
end;

-- head of line: all targets in one cycle or none
rule "broadcast"
  head_valid &
  forall p : part_t do !any_layer(head_mask[p]) | credits[p] > 0 end
==>
begin
  for p : part_t do
    if any_layer(head_mask[p]) then
      alias pt : part[p] do
        if pt.landing_count = SLOTS then
          error "body arrives at a full landing buffer";
        end;
        credits[p] := credits[p] - 1;
        pt.landing[pt.landing_count].layers := head_mask[p];
        pt.landing[pt.landing_count].mark := fifo[0];
        pt.landing_count := pt.landing_count + 1;
        if EARLY_CREDIT then
          pt.returning := pt.returning + 1;
        end;
      end;
    end;
  end;
  for i : 0..FIFO_DEPTH-1 do
    if i < fifo_count - 1 then
      fifo[i] := fifo[i + 1];
    end;
  end;
  undefine fifo[fifo_count - 1];
  fifo_count := fifo_count - 1;
  head_valid := false;
  undefine head_mask;
end;

ruleset p : part_t do

  -- lowest free entry
  rule "store takes body"
    part[p].landing_count > 0 &
    exists e : entry_t do part[p].store[e].pending = 0 end
  ==>
  var chosen : entry_t;
  begin
    alias pt : part[p] do
      chosen := 0;
      for e : entry_t do
        if pt.store[STORE_ENTRIES - 1 - e].pending = 0 then
          chosen := STORE_ENTRIES - 1 - e;
        end;
      end;
      pt.store[chosen].mark := pt.landing[0].mark;
      pt.store[chosen].pending := count_layers(pt.landing[0].layers);
      for k : layer_t do
        if pt.landing[0].layers[k] then
          pt.queue[k][pt.queue_count[k]] := chosen;
          pt.queue_count[k] := pt.queue_count[k] + 1;
        end;
      end;
      for i : 0..SLOTS-1 do
        if i < pt.landing_count - 1 then
          pt.landing[i] := pt.landing[i + 1];
        end;
      end;
      undefine pt.landing[pt.landing_count - 1];
      pt.landing_count := pt.landing_count - 1;
      if !EARLY_CREDIT then
        pt.returning := pt.returning + 1;
      end;
    end;
  end;

  rule "credit returns"
    part[p].returning > 0
  ==>
  begin
    if credits[p] = CREDITS then
      error "credit arrives at a full counter";
    end;
    part[p].returning := part[p].returning - 1;
    credits[p] := credits[p] + 1;
  end;

  -- Read, capture and transfer on the setup port are one step here, and a
  -- stalled port is this rule not taken. Their timing is in the pipeline model.
  ruleset k : layer_t do
    rule "record leaves"
      part[p].queue_count[k] > 0
    ==>
    var entry : entry_t;
    var mark : mark_t;
    begin
      alias pt : part[p] do
        entry := pt.queue[k][0];
        assert pt.store[entry].pending > 0 "read of a free store entry";
        mark := pt.store[entry].mark;
        for i : 0..STORE_ENTRIES-1 do
          if i < pt.queue_count[k] - 1 then
            pt.queue[k][i] := pt.queue[k][i + 1];
          end;
        end;
        undefine pt.queue[k][pt.queue_count[k] - 1];
        pt.queue_count[k] := pt.queue_count[k] - 1;
        pt.store[entry].pending := pt.store[entry].pending - 1;
        if pt.store[entry].pending = 0 then
          undefine pt.store[entry].mark;
        end;
        if mark = 1 then
          if !expected[p][k] then
            error "record of the tracked primitive on a layer it does not target, or twice";
          end;
          expected[p][k] := false;
        elsif mark = 2 & expected[p][k] then
          error "record overtakes an older primitive of the same layer";
        end;
        retire_marks();
      end;
    end;
  end;

end;

invariant "credits within the slot count"
  forall p : part_t do credits[p] <= SLOTS end;

invariant "every slot is owned once"
  forall p : part_t do
    credits[p] + part[p].landing_count + part[p].returning = SLOTS
  end;

invariant "no marked record left behind"
  all_empty() -> nothing_expected();

liveness "the block can drain"
  all_empty();
