// Symbol lookup and packed stream output
module huff_packer (
  input  logic        clk,
  input  logic        rst_n,

  // chunk
  input  logic        run,
  input  logic [12:0] lit_count,
  input  logic [12:0] tok_count,
  input  logic [12:0] match_count,

  // slot indexes from the two loops
  input  logic        lit_valid,
  input  logic [8:0]  lit_slot,
  input  logic        lit_nocode,
  input  logic        lit_overrun,
  output logic        lit_pop,
  input  logic        tok_valid,
  input  logic [8:0]  tok_slot,
  input  logic        tok_last,
  input  logic        tok_nocode,
  input  logic        tok_overrun,
  output logic        tok_pop,

  // symbol table read
  output logic        tbl_ren,
  output logic [5:0]  tbl_raddr,
  input  logic [63:0] tbl_rdata,

  // packed stream
  output logic        emit_valid,
  output logic [15:0] emit_data,
  output logic [1:0]  emit_bytes,
  output logic        emit_last,

  // errors, registered
  output logic        err_nocode,
  output logic        err_overrun,
  output logic        err_count
);

  // record: run, match code, last of the chunk
  // A record of match code 0 has no bytes of its own.
  typedef struct packed {
    logic [12:0] run;
    logic [3:0]  code;
    logic        last;
  } record_t;

  logic        look_valid_q;
  logic        look_literal_q;
  logic        look_last_q;
  logic [2:0]  look_byte_q;
  logic        symbol_valid_q;
  logic        symbol_literal_q;
  logic        symbol_last_q;
  logic [7:0]  symbol_q;
  logic [12:0] credit_q;
  logic [12:0] pending_run_q;
  logic [12:0] matches_left_q;
  logic [13:0] literals_left_q;
  logic        no_tokens_q;
  logic        run_q;

  logic [2:0]  record_count;
  record_t     record_head;
  logic        record_push;
  record_t     record_in;
  logic        record_pop;

  logic [7:0]  literal_q [4];
  logic [1:0]  literal_read_q;
  logic [1:0]  literal_write_q;
  logic [2:0]  literal_count_q;
  logic [1:0]  literal_pop;

  logic        emit_busy_q;
  logic [12:0] emit_left_q;
  logic        emit_final_q;

  logic [2:0]  literals_flying;
  logic [2:0]  tokens_flying;
  logic        take_literal;
  logic        take_token;
  logic        token;
  logic [3:0]  match_code;
  logic [12:0] token_run;
  logic [13:0] matches_next;
  logic [13:0] literals_next;
  logic        count_bad;
  logic        start_empty;
  logic        record_end;
  logic [12:0] credit_run;
  logic [12:0] credit_symbol;

  // issue one table read a cycle, literals only against known runs
  assign literals_flying = 3'(look_valid_q && look_literal_q) + 3'(symbol_valid_q && symbol_literal_q);
  assign tokens_flying   = 3'(look_valid_q && !look_literal_q) + 3'(symbol_valid_q && !symbol_literal_q);
  assign take_literal    = run && lit_valid && credit_q != 0 && (literal_count_q + literals_flying) < 3'd4;
  assign take_token      = run && !take_literal && tok_valid && (record_count + tokens_flying) < 3'd4;

  assign lit_pop   = take_literal;
  assign tok_pop   = take_token;
  assign tbl_ren   = take_literal || take_token;
  assign tbl_raddr = take_literal ? lit_slot[8:3] : tok_slot[8:3];

  // raise a stream error when its symbol is taken, so that literals decoded ahead but never needed give none
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      err_nocode  <= 1'b0;
      err_overrun <= 1'b0;
    end else begin
      if ((take_literal && lit_nocode) || (take_token && tok_nocode)) begin
        err_nocode <= 1'b1;
      end
      if ((take_literal && lit_overrun) || (take_token && tok_overrun)) begin
        err_overrun <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      look_valid_q   <= 1'b0;
      symbol_valid_q <= 1'b0;
    end else begin
      look_valid_q   <= tbl_ren;
      symbol_valid_q <= look_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_ren) begin
      look_literal_q <= take_literal;
      look_last_q    <= tok_last;
      look_byte_q    <= take_literal ? lit_slot[2:0] : tok_slot[2:0];
    end
    if (look_valid_q) begin
      symbol_literal_q <= look_literal_q;
      symbol_last_q    <= look_last_q;
      symbol_q         <= tbl_rdata[8*look_byte_q +: 8];
    end
  end

  // merge runs of match code 0 into the next record
  // The header counts are taken down as the tokens arrive, so a count passed goes negative.
  assign token         = symbol_valid_q && !symbol_literal_q;
  assign match_code    = symbol_q[3:0];
  assign token_run     = pending_run_q + 13'(symbol_q[7:4]);
  assign matches_next  = {1'b0, matches_left_q} - 14'(match_code != 0);
  assign literals_next = literals_left_q - 14'(symbol_q[7:4]);
  assign start_empty   = run && !run_q && no_tokens_q;

  always_comb begin
    count_bad = 1'b0;
    if (token) begin
      if (matches_next[13] || literals_next[13]) begin
        count_bad = 1'b1;
      end
      if (symbol_last_q && (matches_next != '0 || literals_next != '0)) begin
        count_bad = 1'b1;
      end
    end
    if (start_empty && (matches_left_q != '0 || literals_left_q != '0)) begin
      count_bad = 1'b1;
    end
  end

  always_comb begin
    record_push    = 1'b0;
    record_in.run  = token_run;
    record_in.code = match_code;
    record_in.last = symbol_last_q;
    if (token && (match_code != 0 || symbol_last_q)) begin
      record_push = !count_bad;
    end
    if (start_empty) begin
      record_push    = !count_bad;
      record_in.run  = '0;
      record_in.code = '0;
      record_in.last = 1'b1;
    end
  end

  // credit the literals of each record as one sum, without waiting for the count check
  // A count fault stops the chunk in the next cycle, before a literal credited here is emitted.
  assign record_end    = token && (match_code != 0 || symbol_last_q);
  assign credit_run    = record_end ? pending_run_q : 13'd0;
  assign credit_symbol = record_end ? 13'(symbol_q[7:4]) : 13'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      run_q           <= 1'b0;
      credit_q        <= '0;
      pending_run_q   <= '0;
      matches_left_q  <= match_count;
      literals_left_q <= {1'b0, lit_count};
      no_tokens_q     <= tok_count == 0;
      err_count       <= 1'b0;
    end else begin
      run_q    <= 1'b1;
      credit_q <= credit_q + credit_run + credit_symbol - 13'(take_literal);
      if (token) begin
        pending_run_q   <= match_code != 0 ? 13'd0 : token_run;
        matches_left_q  <= matches_next[12:0];
        literals_left_q <= literals_next;
      end
      if (count_bad) begin
        err_count <= 1'b1;
      end
    end
  end

  huff_fifo #(.WIDTH($bits(record_t)), .DEPTH(4)) u_records (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (!run),
    .push     (record_push),
    .push_data(record_in),
    .pop      (record_pop),
    .head     (record_head),
    .count    (record_count)
  );

  // literal bytes, up to two taken a cycle
  always_ff @(posedge clk) begin
    if (symbol_valid_q && symbol_literal_q) begin
      literal_q[literal_write_q] <= symbol_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      literal_read_q  <= '0;
      literal_write_q <= '0;
      literal_count_q <= '0;
    end else begin
      if (symbol_valid_q && symbol_literal_q) begin
        literal_write_q <= literal_write_q + 1'b1;
      end
      literal_read_q  <= literal_read_q + literal_pop;
      literal_count_q <= literal_count_q + (symbol_valid_q && symbol_literal_q) - literal_pop;
    end
  end

  // emit each record, then the literals of its run
  always_comb begin
    record_pop  = 1'b0;
    literal_pop = '0;
    emit_valid  = 1'b0;
    emit_data   = '0;
    emit_bytes  = '0;
    emit_last   = 1'b0;
    if (run && !emit_busy_q && record_count != 0) begin
      record_pop = 1'b1;
      emit_valid = record_head.code != 0 || (record_head.last && record_head.run == 0);
      emit_data  = {record_head.code, record_head.run[11:8], record_head.run[7:0]};
      emit_bytes = record_head.code == 0 ? 2'd0 : 2'd2;
      emit_last  = record_head.last && record_head.run == 0;
    end else if (run && emit_busy_q && literal_count_q != 0) begin
      if (emit_left_q >= 13'd2 && literal_count_q >= 3'd2) begin
        literal_pop = 2'd2;
      end else begin
        literal_pop = 2'd1;
      end
      emit_valid = 1'b1;
      emit_data  = {literal_pop == 2'd2 ? literal_q[literal_read_q + 1'b1] : 8'd0, literal_q[literal_read_q]};
      emit_bytes = literal_pop;
      emit_last  = emit_final_q && emit_left_q == 13'(literal_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      emit_busy_q  <= 1'b0;
      emit_left_q  <= '0;
      emit_final_q <= 1'b0;
    end else if (record_pop) begin
      emit_busy_q  <= record_head.run != 0;
      emit_left_q  <= record_head.run;
      emit_final_q <= record_head.last;
    end else if (literal_pop != 0) begin
      emit_left_q <= emit_left_q - 13'(literal_pop);
      if (emit_left_q == 13'(literal_pop)) begin
        emit_busy_q <= 1'b0;
      end
    end
  end

endmodule
