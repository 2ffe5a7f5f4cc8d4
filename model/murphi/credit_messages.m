-- credit and queue messages between the client, the block and the far receiver
-- two channels of two entries, one rst_n pulse at most

const
  CHANNELS: 2;
  ENTRIES: 2;
  MAX_BEATS: 3;
  PACKETS: 3;
  RESETS: 1;

type
  channel_t: 0..CHANNELS-1;
  count_t: 0..ENTRIES;
  beat_t: 0..MAX_BEATS;
  packet_t: 0..PACKETS;
  reset_t: 0..RESETS;

  beat_record: record
    valid: boolean;
    chan: channel_t;
    sop: boolean;
    eop: boolean;
    packet: packet_t;
    beat: beat_t;
  end;

  entry_record: record
    sop: boolean;
    eop: boolean;
    drop: boolean;
    packet: packet_t;
    beat: beat_t;
  end;

  credit_record: record
    valid: boolean;
    chan: channel_t;
  end;

var
  -- block side
  ready: boolean;
  in_reset: boolean;
  queue: array [channel_t] of array [0..ENTRIES-1] of entry_record;
  queued: array [channel_t] of count_t;
  open_packet: array [channel_t] of boolean;
  credit_out: credit_record;
  resets_done: reset_t;

  -- client side
  credits: array [channel_t] of count_t;
  client_packet: array [channel_t] of packet_t;
  client_beat: array [channel_t] of beat_t;
  client_length: array [channel_t] of beat_t;

  -- far receiver
  far_open: array [channel_t] of boolean;
  far_packet: array [channel_t] of packet_t;
  far_beat: array [channel_t] of beat_t;

procedure clear_entry(var entry: entry_record);
begin
  entry.sop := false;
  entry.eop := false;
  entry.drop := false;
  entry.packet := 0;
  entry.beat := 0;
end;

procedure reset_block();
begin
  ready := false;
  in_reset := true;
  for c: channel_t do
    queued[c] := 0;
    open_packet[c] := false;
    for e: 0..ENTRIES-1 do
      clear_entry(queue[c][e]);
    end;
  end;
  credit_out.valid := false;
  credit_out.chan := 0;
end;

startstate "power on"
  reset_block();
  resets_done := 0;
  for c: channel_t do
    credits[c] := 0;
    client_packet[c] := 0;
    client_beat[c] := 0;
    client_length[c] := 1;
    far_open[c] := false;
    far_packet[c] := 0;
    far_beat[c] := 0;
  end;
end;

-- client
ruleset c: channel_t; length: 1..MAX_BEATS do
  rule "client sends a beat"
    ready & credits[c] > 0 & client_packet[c] < PACKETS & (client_beat[c] = 0 -> true) & (client_beat[c] > 0 -> length = client_length[c])
  ==>
  var beat: beat_record;
  begin
    if client_beat[c] = 0 then
      client_length[c] := length;
    end;
    beat.valid := true;
    beat.chan := c;
    beat.sop := client_beat[c] = 0;
    beat.eop := client_beat[c] + 1 = client_length[c];
    beat.packet := client_packet[c];
    beat.beat := client_beat[c];
    credits[c] := credits[c] - 1;
    if beat.eop then
      client_beat[c] := 0;
      client_packet[c] := client_packet[c] + 1;
    else
      client_beat[c] := client_beat[c] + 1;
    end;

    -- ingress: a beat without sop on a closed channel becomes a drop entry
    if queued[c] = ENTRIES then
      error "beat on a channel with no free entry";
    end;
    queue[c][queued[c]].sop := beat.sop;
    queue[c][queued[c]].eop := beat.eop;
    queue[c][queued[c]].drop := !beat.sop & !open_packet[c];
    queue[c][queued[c]].packet := beat.packet;
    queue[c][queued[c]].beat := beat.beat;
    queued[c] := queued[c] + 1;
    if beat.sop | open_packet[c] then
      open_packet[c] := !beat.eop;
    end;
  end;
end;

-- a client that was not reset may resume its packet in the middle, or restart it
ruleset c: channel_t do
  rule "client restarts its open packet after a reset"
    ready & client_beat[c] > 0 & resets_done > 0
  ==>
  begin
    client_beat[c] := 0;
  end;
end;

-- block: scheduler reads the head entry of a channel holding a burst and returns its credit
ruleset c: channel_t do
  rule "scheduler reads an entry"
    !in_reset & !credit_out.valid & queued[c] > 0 &
    (queued[c] = ENTRIES | queue[c][0].eop | queue[c][0].drop)
  ==>
  var head: entry_record;
  begin
    head := queue[c][0];
    for e: 0..ENTRIES-2 do
      queue[c][e] := queue[c][e+1];
    end;
    clear_entry(queue[c][ENTRIES-1]);
    queued[c] := queued[c] - 1;
    credit_out.valid := true;
    credit_out.chan := c;

    -- far receiver
    if !head.drop then
      if head.sop then
        if head.packet < far_packet[c] then
          error "far receiver: packets out of order";
        end;
        far_open[c] := !head.eop;
        far_packet[c] := head.packet;
        far_beat[c] := 0;
      else
        if !far_open[c] then
          error "far receiver: beat without sop on a closed channel";
        end;
        if head.packet != far_packet[c] | head.beat != far_beat[c] + 1 then
          error "far receiver: beat out of order inside a packet";
        end;
        far_beat[c] := head.beat;
        far_open[c] := !head.eop;
      end;
    end;
  end;
end;

rule "client takes a credit"
  credit_out.valid
==>
begin
  if !ready then
    error "credit seen while cl_ready is low";
  end;
  if credits[credit_out.chan] = ENTRIES then
    error "credit beyond ENTRIES";
  end;
  credits[credit_out.chan] := credits[credit_out.chan] + 1;
  credit_out.valid := false;
end;

rule "rst_n pulse"
  resets_done < RESETS & !in_reset
==>
begin
  reset_block();
  resets_done := resets_done + 1;
  -- the client drops every credit when cl_ready falls
  for c: channel_t do
    credits[c] := 0;
  end;
end;

rule "cl_ready rises"
  in_reset
==>
begin
  in_reset := false;
  ready := true;
  for c: channel_t do
    credits[c] := ENTRIES;
  end;
end;

-- ownership: every entry is held by exactly one side
invariant "credits, entries and returns add up"
  forall c: channel_t do
    ready -> credits[c] + queued[c] + (credit_out.valid & credit_out.chan = c ? 1 : 0) = ENTRIES
  end;

invariant "no credit while in reset"
  in_reset -> !credit_out.valid;

-- the only state without a move is the end of the traffic
rule "traffic finished"
  !in_reset & !credit_out.valid &
  forall c: channel_t do client_packet[c] = PACKETS & queued[c] = 0 end
==>
begin
end;
