const
  SLOTS : 1;
  LAYERS : 2;
  BANKS : 2;
  WORDS : 1;
  ENTRIES : BANKS * WORDS;
  READ_BUFFER : 4;
  OUT_DEPTH : 2;

  -- fault switches, off in the checked model
  RELEASE_AT_FIRST : false;
  ADVANCE_ON_READY : false;

  -- the setup unit raises ready only in the cycle after it sees valid
  READY_AFTER_VALID : true;

  -- data values: 0 plain, 1 tracked primitive, 2 accepted after it, 3 unknown
  UNKNOWN : 3;

type
  layer_t : 0..LAYERS-1;
  bank_t : 0..BANKS-1;
  word_t : 0..WORDS-1;
  mark_t : 0..3;
  layers_t : array [layer_t] of boolean;

  body_t : record
    layers : layers_t;
    mark : mark_t;
  end;

  index_t : record
    bank : bank_t;
    word : word_t;
    expect : mark_t;
  end;

  read_t : record
    valid : boolean;
    bank : bank_t;
    word : word_t;
    layer : layer_t;
    expect : mark_t;
  end;

  item_t : record
    layer : layer_t;
    data : mark_t;
    expect : mark_t;
  end;

var
  -- top side of the link
  credits : 0..SLOTS;
  link_valid : boolean;
  link_body : body_t;
  credit_reg : boolean;

  -- landing buffer and credit pulse
  landing : array [0..SLOTS-1] of body_t;
  landing_count : 0..SLOTS;
  credit_pulse : boolean;

  -- store
  memory : array [bank_t] of array [word_t] of mark_t;
  pending : array [bank_t] of array [word_t] of 0..LAYERS;
  free_list : array [bank_t] of array [0..WORDS-1] of word_t;
  free_count : array [bank_t] of 0..WORDS;
  queue : array [layer_t] of array [0..ENTRIES-1] of index_t;
  queue_count : array [layer_t] of 0..ENTRIES;
  last_pick : layer_t;

  -- sram input flops, macro outputs and the read on them
  write_valid : boolean;
  write_bank : bank_t;
  write_word : word_t;
  write_mark : mark_t;
  read_flop : read_t;
  sram_out : array [bank_t] of mark_t;
  data_read : read_t;

  -- read buffer and the datapath after it
  read_buffer : array [0..READ_BUFFER-1] of item_t;
  read_count : 0..READ_BUFFER;
  reserved : 0..READ_BUFFER;
  stage_valid : boolean;
  stage : item_t;
  out_buf : array [0..OUT_DEPTH-1] of item_t;
  out_count : 0..OUT_DEPTH;

  -- setup unit
  port_ready : boolean;
  ready_reg : boolean;

  -- checks
  tracking : boolean;
  expected : layers_t;

function count_layers(layers : layers_t) : 0..LAYERS;
var total : 0..LAYERS;
begin
  total := 0;
  for k : layer_t do
    if layers[k] then total := total + 1; end;
  end;
  return total;
end;

function referenced(bank : bank_t; word : word_t) : boolean;
begin
  return (exists k : layer_t do exists i : 0..ENTRIES-1 do
            i < queue_count[k] & queue[k][i].bank = bank & queue[k][i].word = word
          end end) |
         (read_flop.valid & read_flop.bank = bank & read_flop.word = word) |
         (data_read.valid & data_read.bank = bank & data_read.word = word);
end;

function nothing_expected() : boolean;
begin
  return forall k : layer_t do !expected[k] end;
end;

function all_empty() : boolean;
begin
  return !link_valid & landing_count = 0 &
         (forall k : layer_t do queue_count[k] = 0 end) &
         (forall b : bank_t do forall w : word_t do pending[b][w] = 0 end end) &
         !read_flop.valid & !data_read.valid & read_count = 0 &
         !stage_valid & out_count = 0;
end;

function plain(mark : mark_t) : mark_t;
begin
  if mark = 2 then return 0; end;
  return mark;
end;

-- once the tracked primitive is out, later primitives are plain again
procedure retire_marks();
begin
  if tracking & nothing_expected() then
    tracking := false;
    if link_valid then link_body.mark := plain(link_body.mark); end;
    for i : 0..SLOTS-1 do
      if i < landing_count then landing[i].mark := plain(landing[i].mark); end;
    end;
    for b : bank_t do
      for w : word_t do
        memory[b][w] := plain(memory[b][w]);
      end;
      sram_out[b] := plain(sram_out[b]);
    end;
    for k : layer_t do
      for i : 0..ENTRIES-1 do
        if i < queue_count[k] then queue[k][i].expect := plain(queue[k][i].expect); end;
      end;
    end;
    if write_valid then write_mark := plain(write_mark); end;
    if read_flop.valid then read_flop.expect := plain(read_flop.expect); end;
    if data_read.valid then data_read.expect := plain(data_read.expect); end;
    for i : 0..READ_BUFFER-1 do
      if i < read_count then
        read_buffer[i].data := plain(read_buffer[i].data);
        read_buffer[i].expect := plain(read_buffer[i].expect);
      end;
    end;
    if stage_valid then
      stage.data := plain(stage.data);
      stage.expect := plain(stage.expect);
    end;
    for i : 0..OUT_DEPTH-1 do
      if i < out_count then
        out_buf[i].data := plain(out_buf[i].data);
        out_buf[i].expect := plain(out_buf[i].expect);
      end;
    end;
  end;
end;

procedure check_record(leaving : item_t);
begin
  if leaving.data != leaving.expect then
    error "record carries another primitive's body";
  end;
  if leaving.expect = 1 then
    if !expected[leaving.layer] then
      error "tracked primitive leaves twice on one layer";
    end;
    expected[leaving.layer] := false;
  elsif leaving.expect = 2 & expected[leaving.layer] then
    error "record overtakes an older primitive of the same layer";
  end;
end;

startstate "reset"
begin
  credits := SLOTS;
  link_valid := false;
  undefine link_body;
  credit_reg := false;
  undefine landing;
  landing_count := 0;
  credit_pulse := false;
  for b : bank_t do
    for w : word_t do
      memory[b][w] := UNKNOWN;
      pending[b][w] := 0;
      free_list[b][w] := w;
    end;
    free_count[b] := WORDS;
    sram_out[b] := UNKNOWN;
  end;
  undefine queue;
  for k : layer_t do
    queue_count[k] := 0;
  end;
  last_pick := LAYERS - 1;
  write_valid := false;
  undefine write_bank;
  undefine write_word;
  undefine write_mark;
  undefine read_flop;
  read_flop.valid := false;
  undefine data_read;
  data_read.valid := false;
  undefine read_buffer;
  read_count := 0;
  reserved := 0;
  stage_valid := false;
  undefine stage;
  undefine out_buf;
  out_count := 0;
  port_ready := false;
  ready_reg := false;
  tracking := false;
  for k : layer_t do
    expected[k] := false;
  end;
end;

ruleset send : boolean; mask : 1..(1 << LAYERS) - 1; track : boolean; ready_next : boolean do
  rule "clock"
    (send | (mask = 1 & !track)) &
    (!send | credits > 0) &
    (!track | !tracking) &
    (!ready_next | !READY_AFTER_VALID | out_count > 0)
  ==>
  var room : boolean;
  var advance : boolean;
  var transfer : boolean;
  var picked : boolean;
  var pick_layer : layer_t;
  var candidate : layer_t;
  var head : index_t;
  var storing : boolean;
  var bank : bank_t;
  var word : word_t;
  var incoming : body_t;
  var captured : item_t;
  var outputs : array [bank_t] of mark_t;
  var next_data : read_t;
  var mark : mark_t;
  begin

    -- decisions from the flops at the start of the cycle
    room := reserved < READ_BUFFER;
    advance := !stage_valid | out_count < OUT_DEPTH;
    if ADVANCE_ON_READY then
      advance := ready_reg & advance;
    end;
    transfer := out_count > 0 & port_ready;

    -- pick, round robin after the last layer picked
    picked := false;
    pick_layer := 0;
    undefine head;
    if room then
      for step : 1..LAYERS do
        candidate := (last_pick + step) % LAYERS;
        if !picked & queue_count[candidate] > 0 then
          picked := true;
          pick_layer := candidate;
        end;
      end;
    end;
    if picked then
      head := queue[pick_layer][0];
    end;

    -- store write into the bank that is not read
    storing := false;
    bank := 0;
    word := 0;
    undefine incoming;
    if landing_count > 0 then
      incoming := landing[0];
      if picked then
        bank := BANKS - 1 - head.bank;
      elsif free_count[1] > free_count[0] then
        bank := 1;
      else
        bank := 0;
      end;
      if free_count[bank] > 0 then
        storing := true;
        word := free_list[bank][0];
        if referenced(bank, word) | pending[bank][word] != 0 then
          error "store entry written while a read or a queued layer still needs it";
        end;
      end;
    end;

    -- read data on the macro outputs, captured without condition
    undefine captured;
    if data_read.valid then
      captured.layer := data_read.layer;
      captured.data := sram_out[data_read.bank];
      captured.expect := data_read.expect;
    end;

    -- sram cycle from the input flops
    for b : bank_t do
      outputs[b] := UNKNOWN;
    end;
    if read_flop.valid & write_valid & read_flop.bank = write_bank then
      error "read and write in one bank";
    end;
    if read_flop.valid then
      outputs[read_flop.bank] := memory[read_flop.bank][read_flop.word];
    end;
    -- A write returns the row's old data, which no capture may take, so the
    -- model shows it as unknown, like an idle edge.
    if write_valid then
      memory[write_bank][write_word] := write_mark;
    end;
    next_data := read_flop;

    -- setup port
    if transfer then
      check_record(out_buf[0]);
      for i : 0..OUT_DEPTH-1 do
        if i < out_count - 1 then out_buf[i] := out_buf[i + 1]; end;
      end;
      undefine out_buf[out_count - 1];
      out_count := out_count - 1;
    end;

    -- datapath and output buffer
    if advance then
      if stage_valid then
        assert out_count < OUT_DEPTH "output buffer overrun";
        out_buf[out_count] := stage;
        out_count := out_count + 1;
      end;
      if read_count > 0 then
        stage := read_buffer[0];
        stage_valid := true;
        for i : 0..READ_BUFFER-1 do
          if i < read_count - 1 then read_buffer[i] := read_buffer[i + 1]; end;
        end;
        undefine read_buffer[read_count - 1];
        read_count := read_count - 1;
        reserved := reserved - 1;
      else
        stage_valid := false;
        undefine stage;
      end;
    end;

    -- queue pop and slot reservation
    if picked then
      for i : 0..ENTRIES-1 do
        if i < queue_count[pick_layer] - 1 then
          queue[pick_layer][i] := queue[pick_layer][i + 1];
        end;
      end;
      undefine queue[pick_layer][queue_count[pick_layer] - 1];
      queue_count[pick_layer] := queue_count[pick_layer] - 1;
      reserved := reserved + 1;
      last_pick := pick_layer;
    end;

    -- store allocation and layer queues
    if storing then
      for i : 0..WORDS-1 do
        if i < free_count[bank] - 1 then
          free_list[bank][i] := free_list[bank][i + 1];
        end;
      end;
      undefine free_list[bank][free_count[bank] - 1];
      free_count[bank] := free_count[bank] - 1;
      pending[bank][word] := count_layers(incoming.layers);
      for k : layer_t do
        if incoming.layers[k] then
          queue[k][queue_count[k]].bank := bank;
          queue[k][queue_count[k]].word := word;
          queue[k][queue_count[k]].expect := incoming.mark;
          queue_count[k] := queue_count[k] + 1;
        end;
      end;
      for i : 0..SLOTS-1 do
        if i < landing_count - 1 then landing[i] := landing[i + 1]; end;
      end;
      undefine landing[landing_count - 1];
      landing_count := landing_count - 1;
    end;

    -- read buffer capture and entry release
    if data_read.valid then
      if read_count = READ_BUFFER then
        error "read buffer overrun";
      end;
      read_buffer[read_count] := captured;
      read_count := read_count + 1;
      alias count : pending[data_read.bank][data_read.word] do
        if count = 0 then
          error "read captured from a free store entry";
        end;
        if count = 1 | RELEASE_AT_FIRST then
          count := 0;
          memory[data_read.bank][data_read.word] := UNKNOWN;
          free_list[data_read.bank][free_count[data_read.bank]] := data_read.word;
          free_count[data_read.bank] := free_count[data_read.bank] + 1;
        else
          count := count - 1;
        end;
      end;
    end;

    -- flops for the next cycle
    if picked then
      read_flop.valid := true;
      read_flop.bank := head.bank;
      read_flop.word := head.word;
      read_flop.layer := pick_layer;
      read_flop.expect := head.expect;
    else
      undefine read_flop;
      read_flop.valid := false;
    end;
    if storing then
      write_valid := true;
      write_bank := bank;
      write_word := word;
      write_mark := incoming.mark;
    else
      write_valid := false;
      undefine write_bank;
      undefine write_word;
      undefine write_mark;
    end;
    data_read := next_data;
    for b : bank_t do
      sram_out[b] := outputs[b];
    end;

    -- landing buffer takes the link
    if link_valid then
      if landing_count = SLOTS then
        error "body arrives at a full landing buffer";
      end;
      landing[landing_count] := link_body;
      landing_count := landing_count + 1;
    end;

    -- credit loop
    credits := credits - (send ? 1 : 0) + (credit_reg ? 1 : 0);
    credit_reg := credit_pulse;
    credit_pulse := storing;

    -- top sends
    if send then
      if track then
        tracking := true;
        mark := 1;
        for k : layer_t do
          expected[k] := ((mask >> k) & 1) = 1;
        end;
      elsif tracking then
        mark := 2;
      else
        mark := 0;
      end;
      link_valid := true;
      for k : layer_t do
        link_body.layers[k] := ((mask >> k) & 1) = 1;
      end;
      link_body.mark := mark;
    else
      link_valid := false;
      undefine link_body;
    end;

    -- setup unit
    if ADVANCE_ON_READY then
      ready_reg := port_ready;
    end;
    port_ready := ready_next;

    if advance & reserved = READ_BUFFER then
      error "no pick possible after a cycle in which the pipeline advanced";
    end;
    retire_marks();
  end;
end;

invariant "credits within the slot count"
  credits <= SLOTS;

invariant "every slot is owned once"
  credits + (link_valid ? 1 : 0) + landing_count + (credit_pulse ? 1 : 0) +
  (credit_reg ? 1 : 0) = SLOTS;

invariant "no tracked record left behind"
  all_empty() -> nothing_expected();

liveness "the partition can drain"
  all_empty();
