// Output write engine and status
module write_engine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              axi_rst_n,
  input  logic              cold_rst_n,

  // configuration
  input  logic [3:0]        cfg_awcache,
  input  logic [2:0]        cfg_awprot,

  // tile completions from the slices
  input  logic [3:0]        cpl_valid,
  input  logic [3:0][1:0]   cpl_tile,
  input  logic [3:0][3:0]   cpl_err,

  // tile records, index 4 * slice + tile
  input  logic [15:0][15:0] tile_tag,
  input  logic [15:0][35:0] tile_addr,
  input  logic [15:0][12:0] tile_out_len,
  input  logic [15:0][3:0]  tile_dec_err,

  // drain, request fields shared by all slices
  output logic [3:0]        drn_req_valid,
  output logic [1:0]        drn_req_tile,
  output logic [7:0]        drn_req_beats,
  output logic [3:0]        drn_credit,
  input  logic [3:0]        drn_valid,
  input  logic [3:0][255:0] drn_data,
  input  logic [3:0]        drn_last,

  // header errors from the dispatcher
  input  logic              header_error_valid,
  output logic              header_error_ready,
  input  logic [15:0]       header_error_tag,
  input  logic [3:0]        header_error_code,

  // AXI4 write channels
  output logic              m_axi_awvalid,
  input  logic              m_axi_awready,
  output logic [47:0]       m_axi_awaddr,
  output logic [7:0]        m_axi_awlen,
  output logic [2:0]        m_axi_awsize,
  output logic [1:0]        m_axi_awburst,
  output logic [3:0]        m_axi_awcache,
  output logic [2:0]        m_axi_awprot,
  output logic              m_axi_wvalid,
  input  logic              m_axi_wready,
  output logic [255:0]      m_axi_wdata,
  output logic [31:0]       m_axi_wstrb,
  output logic              m_axi_wlast,
  input  logic              m_axi_bvalid,
  output logic              m_axi_bready,
  input  logic [1:0]        m_axi_bresp,

  // status port
  output logic              sts_valid,
  input  logic              sts_ready,
  output logic [63:0]       sts_data,

  // counters
  input  logic              snapshot,
  input  logic              clear,
  output logic [31:0]       snap_chunks,
  output logic [31:0]       snap_errors,
  output logic [31:0]       snap_bytes,

  output logic              axi_quiet,
  output logic              idle
);

  localparam logic [3:0] CODE_WRESP = 4'd9;
  localparam int BURSTS = 4;
  localparam int WBUF = 2;

  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'b01;

  // completions, registered on this side
  logic [3:0]      cpl_seen;
  logic [3:0][1:0] cpl_seen_tile;
  logic [3:0][3:0] cpl_seen_err;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cpl_seen <= '0;
    else
      cpl_seen <= cpl_valid;
  end

  always_ff @(posedge clk) begin
    cpl_seen_tile <= cpl_tile;
    cpl_seen_err <= cpl_err;
  end

  // completion queue, up to four pushes a cycle in slice order
  logic [15:0][3:0] queue_index;
  logic [15:0][3:0] queue_err;
  logic [3:0]       queue_head;
  logic [3:0]       queue_tail;
  logic [4:0]       queue_count;
  logic [3:0][3:0]  push_slot;
  logic [2:0]       push_count;
  logic             queue_pop;

  always_comb begin
    push_count = '0;
    for (int s = 0; s < 4; s++) begin
      push_slot[s] = queue_tail + {1'b0, push_count};
      push_count = push_count + {2'd0, cpl_seen[s]};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (cpl_seen[s]) begin
        queue_index[push_slot[s]] <= {s[1:0], cpl_seen_tile[s]};
        queue_err[push_slot[s]] <= cpl_seen_err[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_tail <= queue_tail + {1'b0, push_count};
      if (queue_pop)
        queue_head <= queue_head + 4'd1;
      queue_count <= queue_count + {2'd0, push_count} - {4'd0, queue_pop};
    end
  end

  // next tile, with its record
  logic        job_valid;
  logic [3:0]  job_index;
  logic [3:0]  job_code;
  logic [15:0] job_tag;
  logic [35:0] job_addr;
  logic [12:0] job_len;
  logic [3:0]  head_index;
  logic [3:0]  head_dec_err;

  assign queue_pop = !job_valid && queue_count != '0;
  assign head_index = queue_index[queue_head];
  assign head_dec_err = tile_dec_err[head_index];

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      job_index <= head_index;
      job_code <= head_dec_err != '0 ? head_dec_err : queue_err[queue_head];
      job_tag <= tile_tag[head_index];
      job_addr <= tile_addr[head_index];
      job_len <= tile_out_len[head_index];
    end
  end

  // start a burst or release an error tile
  logic       drain_busy;
  logic [1:0] drain_slice;
  logic       error_status_valid;
  logic       issue_burst;
  logic       issue_release;
  logic [7:0] job_beats;
  logic [2:0] burst_count;

  assign job_beats = 8'((job_len + 13'd31) >> 5);
  assign issue_burst = rst_n && job_valid && job_code == '0 && !drain_busy && !m_axi_awvalid
                       && burst_count != 3'(BURSTS);
  assign issue_release = rst_n && job_valid && job_code != '0 && !error_status_valid
                         && !(drain_busy && drain_slice == job_index[3:2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      drn_req_valid <= '0;
    end else begin
      drn_req_valid <= '0;
      if (queue_pop)
        job_valid <= 1'b1;
      else if (issue_burst || issue_release)
        job_valid <= 1'b0;
      if (issue_burst || issue_release)
        drn_req_valid[job_index[3:2]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_burst || issue_release) begin
      drn_req_tile <= job_index[1:0];
      drn_req_beats <= issue_burst ? job_beats : 8'd0;
    end
  end

  // error status waiting for the status port
  logic [15:0] error_status_tag;
  logic [3:0]  error_status_code;

  always_ff @(posedge clk) begin
    if (issue_release) begin
      error_status_tag <= job_tag;
      error_status_code <= job_code;
    end
  end

  // header error waiting for the status port
  logic        header_status_valid;
  logic [15:0] header_status_tag;
  logic [3:0]  header_status_code;

  assign header_error_ready = rst_n && !header_status_valid;

  always_ff @(posedge clk) begin
    if (header_error_valid && header_error_ready) begin
      header_status_tag <= header_error_tag;
      header_status_code <= header_error_code;
    end
  end

  // drain and credits
  // The write buffer and the two output places give four places. A credit
  // reserves one, and is given only for beats of the current drain.
  logic [7:0]   credit_left;
  logic [7:0]   beats_left;
  logic [2:0]   credits_out;
  logic [1:0]   buffer_count;
  logic         buffer_write;
  logic         buffer_read;
  logic [255:0] buffer [WBUF];
  logic         arrive;
  logic         give_credit;
  logic         load_beat;
  logic [2:0]   occupancy;
  logic [1:0]   out_valid;

  assign arrive = drain_busy && drn_valid[drain_slice];
  assign occupancy = credits_out + {1'b0, buffer_count} + {2'd0, out_valid[0]} + {2'd0, out_valid[1]};
  assign give_credit = drain_busy && credit_left != '0 && occupancy < 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
      drain_slice <= '0;
      credit_left <= '0;
      beats_left <= '0;
      credits_out <= '0;
      drn_credit <= '0;
    end else begin
      drn_credit <= '0;
      if (issue_burst) begin
        drain_busy <= 1'b1;
        drain_slice <= job_index[3:2];
        credit_left <= job_beats;
        beats_left <= job_beats;
      end else begin
        if (give_credit) begin
          credit_left <= credit_left - 8'd1;
          drn_credit[drain_slice] <= 1'b1;
        end
        if (arrive) begin
          beats_left <= beats_left - 8'd1;
          if (beats_left == 8'd1)
            drain_busy <= 1'b0;
        end
      end
      credits_out <= credits_out + {2'd0, give_credit} - {2'd0, arrive};
    end
  end

  // write buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_write <= '0;
      buffer_read <= '0;
    end else begin
      if (arrive)
        buffer_write <= !buffer_write;
      if (load_beat)
        buffer_read <= !buffer_read;
      buffer_count <= buffer_count + {1'b0, arrive} - {1'b0, load_beat};
    end
  end

  always_ff @(posedge clk) begin
    if (arrive)
      buffer[buffer_write] <= drn_data[drain_slice];
  end

  // AXI side
  // Reset by the cold reset, or at the end of a warm reset once every
  // started burst, write response and presented status record is done.
  logic [BURSTS-1:0][7:0]  wq_beats;
  logic [BURSTS-1:0][4:0]  wq_rem;
  logic [1:0]              wq_head;
  logic [1:0]              wq_tail;
  logic [2:0]              wq_count;
  logic [7:0]              beat_index;
  logic                    w_pending;
  logic                    w_load;
  logic                    w_final;
  logic [4:0]              w_rem;
  logic [31:0]             last_strobes;
  logic [31:0]             next_strobes;

  // address channel
  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      m_axi_awvalid <= 1'b0;
    end else if (issue_burst) begin
      m_axi_awvalid <= 1'b1;
    end else if (m_axi_awready) begin
      m_axi_awvalid <= 1'b0;
    end
  end

  assign m_axi_awaddr[11:0] = 12'd0;

  always_ff @(posedge clk) begin
    if (issue_burst) begin
      m_axi_awaddr[47:12] <= job_addr;
      m_axi_awlen <= job_beats - 8'd1;
      m_axi_awcache <= cfg_awcache;
      m_axi_awprot <= cfg_awprot;
    end
  end

  // data channel, two output places
  // The port shows one place and the other is filled behind it, so wready
  // only moves the pointer. In a warm reset the started bursts are
  // finished with empty beats, and a beat not yet shown loses its strobes.
  logic [1:0][255:0] out_data;
  logic [1:0][31:0]  out_strobes;
  logic [1:0]        out_last;
  logic              out_show;
  logic              out_fill;

  assign w_pending = rst_n ? buffer_count != '0 : wq_count != '0;
  assign w_load = w_pending && !out_valid[out_fill];
  assign load_beat = w_load && rst_n;
  assign w_final = beat_index == wq_beats[wq_head] - 8'd1;
  assign w_rem = wq_rem[wq_head];

  always_comb begin
    for (int i = 0; i < 32; i++)
      last_strobes[i] = w_rem == 5'd0 || i < w_rem;
  end

  assign next_strobes = !rst_n ? '0 : w_final ? last_strobes : '1;

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      out_valid <= '0;
      out_show <= 1'b0;
      out_fill <= 1'b0;
      beat_index <= '0;
      wq_head <= '0;
      wq_tail <= '0;
      wq_count <= '0;
    end else begin
      if (m_axi_wvalid && m_axi_wready) begin
        out_valid[out_show] <= 1'b0;
        out_show <= !out_show;
      end
      if (w_load) begin
        out_valid[out_fill] <= 1'b1;
        out_fill <= !out_fill;
        beat_index <= w_final ? 8'd0 : beat_index + 8'd1;
      end
      if (issue_burst)
        wq_tail <= wq_tail + 2'd1;
      if (w_load && w_final)
        wq_head <= wq_head + 2'd1;
      wq_count <= wq_count + {2'd0, issue_burst} - {2'd0, w_load && w_final};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (w_load && out_fill == e[0]) begin
        out_strobes[e] <= next_strobes;
        out_last[e] <= w_final;
      end else if (!rst_n && !(out_show == e[0] && out_valid[e])) begin
        out_strobes[e] <= '0;
      end
      if (load_beat && out_fill == e[0])
        out_data[e] <= buffer[buffer_read];
    end
  end

  assign m_axi_wvalid = out_valid[out_show];
  assign m_axi_wdata = out_data[out_show];
  assign m_axi_wstrb = out_strobes[out_show];
  assign m_axi_wlast = out_last[out_show];

  always_ff @(posedge clk) begin
    if (issue_burst) begin
      wq_beats[wq_tail] <= job_beats;
      wq_rem[wq_tail] <= job_len[4:0];
    end
  end

  // response channel
  logic [BURSTS-1:0][15:0] bq_tag;
  logic [BURSTS-1:0][12:0] bq_len;
  logic [BURSTS-1:0]       bq_done;
  logic [BURSTS-1:0]       bq_err;
  logic [1:0]              bq_head;
  logic [1:0]              bq_tail;
  logic [1:0]              bq_response;
  logic                    bq_pop;
  logic                    response;
  logic                    head_done;

  assign response = m_axi_bvalid && m_axi_bready;
  assign head_done = burst_count != '0 && bq_done[bq_head];

  always_ff @(posedge clk) begin
    if (!cold_rst_n)
      m_axi_bready <= 1'b0;
    else
      m_axi_bready <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      bq_head <= '0;
      bq_tail <= '0;
      bq_response <= '0;
      burst_count <= '0;
      bq_done <= '0;
    end else begin
      if (issue_burst) begin
        bq_tail <= bq_tail + 2'd1;
        bq_done[bq_tail] <= 1'b0;
      end
      if (response) begin
        bq_response <= bq_response + 2'd1;
        bq_done[bq_response] <= 1'b1;
      end
      if (bq_pop)
        bq_head <= bq_head + 2'd1;
      burst_count <= burst_count + {2'd0, issue_burst} - {2'd0, bq_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_burst) begin
      bq_tag[bq_tail] <= job_tag;
      bq_len[bq_tail] <= job_len;
    end
    if (response)
      bq_err[bq_response] <= m_axi_bresp[1];
  end

  // status records, two output places
  // The next record is chosen from registered sources, and sts_ready only
  // moves the pointer. In a warm reset no record is started, a record not
  // yet shown is dropped, and responses are taken silently.
  logic             sts_fill_free;
  logic             sts_load;
  logic             next_from_burst;
  logic             next_from_error;
  logic             next_from_header;
  logic [12:0]      next_bytes;
  logic [3:0]       next_code;
  logic [15:0]      next_tag;
  logic [1:0]       status_valid;
  logic [1:0][12:0] status_bytes;
  logic [1:0][3:0]  status_code;
  logic [1:0][15:0] status_tag;
  logic             status_show;
  logic             status_fill;

  assign next_from_burst = rst_n && head_done;
  assign next_from_error = rst_n && !head_done && error_status_valid;
  assign next_from_header = rst_n && !head_done && !error_status_valid && header_status_valid;
  assign sts_fill_free = !status_valid[status_fill];
  assign sts_load = sts_fill_free && (next_from_burst || next_from_error || next_from_header);
  assign bq_pop = head_done && (!rst_n || sts_fill_free);

  always_comb begin
    if (head_done) begin
      next_bytes = bq_err[bq_head] ? 13'd0 : bq_len[bq_head];
      next_code = bq_err[bq_head] ? CODE_WRESP : 4'd0;
      next_tag = bq_tag[bq_head];
    end else if (error_status_valid) begin
      next_bytes = '0;
      next_code = error_status_code;
      next_tag = error_status_tag;
    end else begin
      next_bytes = '0;
      next_code = header_status_code;
      next_tag = header_status_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      status_valid <= '0;
      status_show <= 1'b0;
      status_fill <= 1'b0;
    end else begin
      if (sts_valid && sts_ready) begin
        status_valid[status_show] <= 1'b0;
        status_show <= !status_show;
      end
      if (sts_load) begin
        status_valid[status_fill] <= 1'b1;
        status_fill <= !status_fill;
      end else if (!rst_n && status_valid[!status_show]) begin
        status_valid[!status_show] <= 1'b0;
        status_fill <= !status_show;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sts_load) begin
      status_bytes[status_fill] <= next_bytes;
      status_code[status_fill] <= next_code;
      status_tag[status_fill] <= next_tag;
    end
  end

  // the record's other bits are always 0
  assign sts_valid = status_valid[status_show];
  assign sts_data = {19'd0, status_bytes[status_show], 12'd0, status_code[status_show], status_tag[status_show]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_status_valid <= 1'b0;
      header_status_valid <= 1'b0;
    end else begin
      if (issue_release)
        error_status_valid <= 1'b1;
      else if (sts_fill_free && next_from_error)
        error_status_valid <= 1'b0;
      if (header_error_valid && header_error_ready)
        header_status_valid <= 1'b1;
      else if (sts_fill_free && next_from_header)
        header_status_valid <= 1'b0;
    end
  end

  // counters, cleared only by the cold reset
  // A record is counted one cycle after it is accepted, to keep sts_ready
  // off the adders. A clear in that cycle wins.
  logic [31:0] chunks;
  logic [31:0] errors;
  logic [31:0] bytes;
  logic        counted;
  logic        counted_error;
  logic [12:0] counted_bytes;

  always_ff @(posedge clk) begin
    if (!cold_rst_n)
      counted <= 1'b0;
    else
      counted <= sts_valid && sts_ready;
  end

  always_ff @(posedge clk) begin
    counted_error <= sts_data[19:16] != 4'd0;
    counted_bytes <= sts_data[44:32];
  end

  always_ff @(posedge clk) begin
    if (!cold_rst_n) begin
      chunks <= '0;
      errors <= '0;
      bytes <= '0;
    end else if (clear) begin
      chunks <= '0;
      errors <= '0;
      bytes <= '0;
    end else if (counted) begin
      chunks <= chunks + 32'd1;
      errors <= errors + {31'd0, counted_error};
      bytes <= bytes + {19'd0, counted_bytes};
    end
  end

  // snapshot registers, without reset
  // The fabric side copies them at the edge where its request and the
  // synchronized acknowledge are both high. A snapshot loads them in the
  // cycle that raises the acknowledge, and a core reset keeps a raised
  // acknowledge until the request falls, so no snapshot loads them again
  // while the fabric side may copy them. The first snapshot loads them
  // before the fabric side can copy them.
  always_ff @(posedge clk) begin
    if (snapshot) begin
      snap_chunks <= chunks;
      snap_errors <= errors;
      snap_bytes <= bytes;
    end
  end

  assign axi_quiet = !m_axi_awvalid && out_valid == '0 && wq_count == '0 && burst_count == '0 && status_valid == '0;
  assign idle = axi_quiet && cpl_seen == '0 && queue_count == '0 && !job_valid && !drain_busy
                && buffer_count == '0 && !error_status_valid && !header_status_valid && !counted;

  // AXI rules this side keeps, and responses only for bursts sent
  property hold_address;
    @(posedge clk) disable iff (!axi_rst_n)
      m_axi_awvalid && !m_axi_awready |=> m_axi_awvalid && $stable(m_axi_awaddr) && $stable(m_axi_awlen);
  endproperty

  property hold_data;
    @(posedge clk) disable iff (!axi_rst_n)
      m_axi_wvalid && !m_axi_wready |=> m_axi_wvalid && $stable(m_axi_wdata) && $stable(m_axi_wstrb)
                                        && $stable(m_axi_wlast);
  endproperty

  property hold_status;
    @(posedge clk) disable iff (!axi_rst_n)
      sts_valid && !sts_ready |=> sts_valid && $stable(sts_data);
  endproperty

  property response_expected;
    @(posedge clk) disable iff (!axi_rst_n)
      m_axi_bvalid |-> burst_count != '0 && !bq_done[bq_response];
  endproperty

  property drain_ends_on_last;
    @(posedge clk) disable iff (!rst_n)
      arrive |-> drn_last[drain_slice] == (beats_left == 8'd1);
  endproperty

  assert property (hold_address);
  assert property (hold_data);
  assert property (hold_status);
  assert property (response_expected);
  assert property (drain_ends_on_last);

endmodule
