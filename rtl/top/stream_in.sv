// Compressed stream input
module stream_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cold_rst_n,
  input  logic         port_rst_n,

  // AXI4-Stream slave
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,

  // control
  input  logic         enable,
  input  logic         quiesce,
  output logic         closed,

  // staging space
  input  logic [9:0]   free_ptr,
  output logic         empty,

  // staging write
  output logic         write_valid,
  output logic [8:0]   write_addr,
  output logic [255:0] write_data,

  // complete packets, beat count 289 for a cut packet
  output logic         packet_valid,
  output logic [8:0]   packet_beats,
  input  logic         packet_pop
);

  localparam int PACKETS = 16;
  localparam logic [8:0] CUT_BEATS = 9'd288;

  logic         accept;
  logic         open;
  logic         drop;
  logic [8:0]   beat_count;
  logic [8:0]   word;
  logic         store;
  logic         drop_next;
  logic         at_boundary_next;
  logic         space;
  logic [9:0]   used;
  logic [4:0]   packet_count;
  logic [9:0]   alloc_ptr;

  logic ready;

  // The ready register falls one cycle after the reset, so the reset
  // itself closes the port in its first cycle.
  assign s_axis_tready = ready && port_rst_n;
  assign accept = s_axis_tvalid && s_axis_tready;
  assign store = !drop && beat_count != CUT_BEATS;

  // packet framing, kept through a warm reset
  always_ff @(posedge clk) begin
    if (!cold_rst_n)
      open <= 1'b0;
    else if (accept)
      open <= !s_axis_tlast;
  end

  // beat position and dropping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop <= open;
      beat_count <= '0;
      word <= '0;
      alloc_ptr <= '0;
    end else if (accept) begin
      if (drop) begin
        drop <= !s_axis_tlast;
      end else begin
        if (s_axis_tlast)
          beat_count <= '0;
        else if (beat_count != CUT_BEATS)
          beat_count <= beat_count + 9'd1;
        if (store && !beat_count[0]) begin
          word <= alloc_ptr[8:0];
          alloc_ptr <= alloc_ptr + 10'd1;
        end
      end
    end
  end

  // input register
  logic         beat_valid;
  logic         beat_odd;
  logic         beat_last;
  logic [8:0]   beat_word;
  logic [127:0] beat_data;
  logic [127:0] low_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_odd <= 1'b0;
      beat_last <= 1'b0;
      beat_word <= '0;
    end else begin
      beat_valid <= accept && store;
      beat_odd <= beat_count[0];
      beat_last <= s_axis_tlast;
      beat_word <= beat_count[0] ? word : alloc_ptr[8:0];
    end
  end

  // Take the data every cycle, so that tvalid drives no wide enable
  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
  end

  always_ff @(posedge clk) begin
    if (beat_valid && !beat_odd)
      low_half <= beat_data;
  end

  // staging write, two beats to a word
  assign write_valid = beat_valid && (beat_odd || beat_last);
  assign write_addr = beat_word;
  assign write_data = {beat_data, beat_odd ? low_half : beat_data};

  // complete packets
  logic [8:0] packet_queue [PACKETS];
  logic [3:0] packet_head;
  logic [3:0] packet_tail;
  logic       packet_push;
  logic [8:0] packet_length;

  // push from the input register, with the write of the last word
  always_ff @(posedge clk) begin
    if (!rst_n)
      packet_push <= 1'b0;
    else
      packet_push <= accept && !drop && s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    packet_length <= beat_count == CUT_BEATS ? 9'd289 : beat_count + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_head <= '0;
      packet_tail <= '0;
      packet_count <= '0;
    end else begin
      if (packet_push)
        packet_tail <= packet_tail + 4'd1;
      if (packet_pop)
        packet_head <= packet_head + 4'd1;
      packet_count <= packet_count + {4'd0, packet_push} - {4'd0, packet_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (packet_push)
      packet_queue[packet_tail] <= packet_length;
  end

  // The packet is visible in the cycle after its last word is written, so
  // the header read never overtakes the data.
  assign packet_valid = packet_count != 5'd0;
  assign packet_beats = packet_queue[packet_head];

  // ready for the next cycle
  // The word count includes every beat accepted up to the last cycle. Two
  // more beats can arrive before this decision takes effect, and they take
  // at most two words. The packet count lags one cycle more, so it keeps a
  // margin of three entries.
  assign used = alloc_ptr - free_ptr;
  assign space = used <= 10'd510 && packet_count <= 5'd13;
  assign drop_next = accept ? (drop ? !s_axis_tlast : (!s_axis_tlast && beat_count >= 9'd287)) : drop || beat_count == CUT_BEATS;
  assign at_boundary_next = accept ? s_axis_tlast : !open;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else if (!at_boundary_next)
      ready <= drop_next || space;
    else
      ready <= enable && !quiesce && space;
  end

  assign closed = quiesce && !open && !ready;
  assign empty = alloc_ptr == free_ptr && packet_count == 5'd0 && !beat_valid && !packet_push;

endmodule
