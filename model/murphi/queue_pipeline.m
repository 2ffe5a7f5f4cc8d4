-- ingress, queue and scheduler of the client path, one clk_div4 cycle a rule
-- two channels of two entries; registers and tables as in client_ingress,
-- packet_queue and burst_scheduler

const
  CHANNELS: 2;
  ENTRIES: 2;
  ROWS: 4;
  MAX_BEATS: 3;
  PACKETS: 3;

type
  channel_t: 0..CHANNELS-1;
  pick_t: 0..CHANNELS;
  slot_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  row_t: 0..ROWS-1;
  beat_t: 0..MAX_BEATS;
  packet_t: 0..PACKETS;

  tag_t: record
    packet: packet_t;
    beat: beat_t;
  end;

  side_t: record
    sop: boolean;
    eop: boolean;
    mark: boolean;
  end;

var
  -- client
  credits: array [channel_t] of count_t;
  client_packet: array [channel_t] of packet_t;
  client_beat: array [channel_t] of beat_t;
  client_length: array [channel_t] of beat_t;

  -- ingress input register
  beat_valid: boolean;
  beat_chan: channel_t;
  beat_sop: boolean;
  beat_eop: boolean;
  beat_tag: tag_t;

  -- ingress tables
  tail: array [channel_t] of slot_t;
  held: array [channel_t] of count_t;
  open: array [channel_t] of boolean;

  -- queue
  sram: array [row_t] of tag_t;
  written: array [row_t] of boolean;
  side: array [row_t] of side_t;

  -- scheduler
  queued: array [channel_t] of count_t;
  head: array [channel_t] of slot_t;
  last: channel_t;
  second_pending: boolean;
  second_row: row_t;
  second_chan: channel_t;

  -- read data and credit return
  fetch_valid: boolean;
  fetch_row: row_t;
  fetch_chan: channel_t;
  fetch_first: boolean;
  credit_stage: boolean;
  credit_stage_chan: channel_t;
  credit_valid: boolean;
  credit_chan: channel_t;

  -- far receiver
  far_open: array [channel_t] of boolean;
  far_packet: array [channel_t] of packet_t;
  far_beat: array [channel_t] of beat_t;
  far_burst_entries: 0..2;
  far_burst_chan: channel_t;

function row_of(c: channel_t; s: slot_t): row_t;
begin
  return c * ENTRIES + s;
end;

function step(s: slot_t): slot_t;
begin
  if s = ENTRIES - 1 then
    return 0;
  else
    return s + 1;
  end;
end;

startstate "reset released"
  for c: channel_t do
    credits[c] := ENTRIES;
    client_packet[c] := 0;
    client_beat[c] := 0;
    client_length[c] := 1;
    tail[c] := 0;
    held[c] := 0;
    open[c] := false;
    queued[c] := 0;
    head[c] := 0;
    far_open[c] := false;
    far_packet[c] := 0;
    far_beat[c] := 0;
  end;
  for r: row_t do
    sram[r].packet := 0;
    sram[r].beat := 0;
    written[r] := false;
    side[r].sop := false;
    side[r].eop := false;
    side[r].mark := false;
  end;
  beat_valid := false;
  beat_chan := 0;
  beat_sop := false;
  beat_eop := false;
  beat_tag.packet := 0;
  beat_tag.beat := 0;
  last := 0;
  second_pending := false;
  second_row := 0;
  second_chan := 0;
  fetch_valid := false;
  fetch_row := 0;
  fetch_chan := 0;
  fetch_first := false;
  credit_stage := false;
  credit_stage_chan := 0;
  credit_valid := false;
  credit_chan := 0;
  far_burst_entries := 0;
  far_burst_chan := 0;
end;

ruleset send: pick_t; length: 1..MAX_BEATS; room: boolean; xoff0: boolean; xoff1: boolean do
  rule "one clk_div4 cycle"
    (send = CHANNELS | (credits[send] > 0 & client_packet[send] < PACKETS &
                        (client_beat[send] = 0 | length = client_length[send]))) &
    (send != CHANNELS | length = 1)
  ==>
  var
    accept: boolean;
    drop: boolean;
    row: row_t;
    eligible: array [channel_t] of boolean;
    found: boolean;
    pick: channel_t;
    head_side: side_t;
    pick_row: row_t;
    next_row: row_t;
    pick_drop: boolean;
    pair: boolean;
    issue_first: boolean;
    issue_second: boolean;
    read: boolean;
    read_row: row_t;
    xoff: array [channel_t] of boolean;
    n_beat_valid: boolean;
    n_credit_valid: boolean;
    n_credit_chan: channel_t;
    n_credit_stage: boolean;
    n_credit_stage_chan: channel_t;
    n_fetch_valid: boolean;
    n_fetch_row: row_t;
    n_fetch_chan: channel_t;
    n_fetch_first: boolean;
    tag: tag_t;
  begin
    xoff[0] := xoff0;
    xoff[1] := xoff1;

    -- far receiver takes last cycle's read data
    if fetch_valid then
      if !written[fetch_row] then
        error "read of a row that holds no entry";
      end;
      tag := sram[fetch_row];
      if fetch_first then
        if far_burst_entries = 1 & far_open[far_burst_chan] then
          -- a burst that does not end its packet must be two entries
          error "short burst inside a packet";
        end;
        far_burst_entries := 0;
        far_burst_chan := fetch_chan;
      end;
      far_burst_entries := far_burst_entries + 1;
      if side[fetch_row].sop then
        if tag.packet < far_packet[fetch_chan] then
          error "packets out of order";
        end;
        far_packet[fetch_chan] := tag.packet;
        far_beat[fetch_chan] := tag.beat;
      else
        if !far_open[fetch_chan] | tag.packet != far_packet[fetch_chan] | tag.beat != far_beat[fetch_chan] + 1 then
          error "beat out of order";
        end;
        far_beat[fetch_chan] := tag.beat;
      end;
      far_open[fetch_chan] := !side[fetch_row].eop;
    end;

    -- client takes last cycle's credit
    if credit_valid then
      if credits[credit_chan] = ENTRIES then
        error "credit beyond ENTRIES";
      end;
      credits[credit_chan] := credits[credit_chan] + 1;
    end;

    -- scheduler, from this cycle's registers
    for c: channel_t do
      head_side := side[row_of(c, head[c])];
      eligible[c] := queued[c] != 0 &
        ((!head_side.eop & head_side.mark) | (!xoff[c] & (head_side.eop | queued[c] > 1)));
    end;
    found := false;
    pick := 0;
    for c: channel_t do
      if eligible[c] & !found then
        found := true;
        pick := c;
      end;
    end;
    for c: channel_t do
      if eligible[c] & c > last then
        pick := c;
      end;
    end;
    pick_row := row_of(pick, head[pick]);
    next_row := row_of(pick, step(head[pick]));
    pick_drop := !side[pick_row].eop & side[pick_row].mark;
    pair := !side[pick_row].eop & !pick_drop & !side[next_row].sop;
    issue_second := second_pending & room;
    issue_first := !second_pending & found & (pick_drop | room);
    read := issue_second | (issue_first & !pick_drop);
    if second_pending then
      read_row := second_row;
    else
      read_row := pick_row;
    end;
    if read & beat_valid & !(held[beat_chan] = ENTRIES) & !(!beat_sop & !open[beat_chan]) &
       read_row = row_of(beat_chan, tail[beat_chan]) then
      error "entry read in the cycle it is written";
    end;

    n_fetch_valid := read;
    n_fetch_row := read_row;
    n_fetch_first := !second_pending;
    if second_pending then
      n_fetch_chan := second_chan;
    else
      n_fetch_chan := pick;
    end;
    n_credit_stage := issue_first | issue_second;
    n_credit_stage_chan := n_fetch_chan;
    n_credit_valid := credit_stage;
    n_credit_chan := credit_stage_chan;

    -- ingress write, from the input register
    accept := beat_valid & held[beat_chan] != ENTRIES;
    drop := !beat_sop & !open[beat_chan];
    if beat_valid & !accept then
      error "beat on a full channel";
    end;
    for c: channel_t do
      if issue_first & pick = c then
        if pair then
          queued[c] := queued[c] - 2;
          head[c] := step(step(head[c]));
        else
          queued[c] := queued[c] - 1;
          head[c] := step(head[c]);
        end;
      end;
    end;
    if issue_first then
      last := pick;
      second_pending := pair;
      second_row := next_row;
      second_chan := pick;
    elsif issue_second then
      second_pending := false;
    end;
    if accept then
      row := row_of(beat_chan, tail[beat_chan]);
      if !drop then
        sram[row] := beat_tag;
      end;
      written[row] := !drop;
      side[row].sop := beat_sop & !drop;
      side[row].eop := beat_eop & !drop;
      side[row].mark := drop;
      tail[beat_chan] := step(tail[beat_chan]);
      open[beat_chan] := !drop & !beat_eop;
      queued[beat_chan] := queued[beat_chan] + 1;
      held[beat_chan] := held[beat_chan] + 1;
    end;
    if credit_valid then
      held[credit_chan] := held[credit_chan] - 1;
    end;

    -- client drives this cycle's beat into the input register
    n_beat_valid := send != CHANNELS;
    if n_beat_valid then
      if client_beat[send] = 0 then
        client_length[send] := length;
      end;
      beat_chan := send;
      beat_sop := client_beat[send] = 0;
      beat_eop := client_beat[send] + 1 = client_length[send];
      beat_tag.packet := client_packet[send];
      beat_tag.beat := client_beat[send];
      credits[send] := credits[send] - 1;
      if beat_eop then
        client_beat[send] := 0;
        client_packet[send] := client_packet[send] + 1;
      else
        client_beat[send] := client_beat[send] + 1;
      end;
    end;
    beat_valid := n_beat_valid;

    fetch_valid := n_fetch_valid;
    fetch_row := n_fetch_row;
    fetch_chan := n_fetch_chan;
    fetch_first := n_fetch_first;
    credit_stage := n_credit_stage;
    credit_stage_chan := n_credit_stage_chan;
    credit_valid := n_credit_valid;
    credit_chan := n_credit_chan;
  end;
end;

invariant "credits and held entries agree"
  forall c: channel_t do
    credits[c] + (beat_valid & beat_chan = c ? 1 : 0) + held[c] = ENTRIES
  end;

invariant "the scheduler never counts more than the ingress holds"
  forall c: channel_t do
    queued[c] <= held[c]
  end;

-- from every state the traffic can finish with every packet delivered
liveness "every packet delivered"
  forall c: channel_t do
    client_packet[c] = PACKETS & held[c] = 0 & !far_open[c] & far_packet[c] = PACKETS - 1
  end;
