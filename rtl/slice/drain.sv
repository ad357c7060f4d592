// Tile drain
module drain (
  input  logic             clk,
  input  logic             rst_n,

  // drain or release request
  input  logic             req_valid,
  input  logic [1:0]       req_tile,
  input  logic [7:0]       req_beats,
  input  logic             credit,

  // beat reads through the crossbar
  output logic             read_valid,
  output logic             read_group,
  output logic [7:0]       read_row,
  output logic             read_aged,
  input  logic             read_grant,
  input  logic [7:0][63:0] bank_rdata,

  // drain port, registered
  output logic             out_valid,
  output logic [255:0]     out_data,
  output logic             out_last,

  // tile freed, registered
  output logic             free_valid,
  output logic [1:0]       free_tile
);

  logic       active;
  logic [1:0] tile;
  logic [7:0] beats;
  logic [7:0] next_beat;
  logic [8:0] credits;
  logic [3:0] wait_count;

  logic       s1_valid;
  logic       s1_group;
  logic       s1_last;
  logic       s2_valid;
  logic       s2_group;
  logic       s2_last;

  // keep the beat and credit tests as flags, off the crossbar's grant path
  logic more_beats;
  logic any_credit;

  assign read_valid = active && more_beats && any_credit;
  assign read_group = next_beat[0];
  assign read_row   = {tile, next_beat[6:1]};

  logic granted;

  assign granted = read_valid && read_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      credits    <= '0;
      more_beats <= 1'b0;
      any_credit <= 1'b0;
      wait_count <= '0;
      read_aged  <= 1'b0;
      s1_valid   <= 1'b0;
      s2_valid   <= 1'b0;
      out_valid  <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      free_valid <= 1'b0;

      // credits from the top
      credits <= credits + {8'd0, credit} - {8'd0, granted};
      if (granted) begin
        any_credit <= credits > 9'd1 || (credits == 9'd1 && credit);
      end else begin
        any_credit <= credits != 9'd0 || credit;
      end

      // take a request, a release frees the tile at once
      if (req_valid) begin
        tile      <= req_tile;
        beats     <= req_beats;
        next_beat <= 8'd0;
        if (req_beats == 8'd0) begin
          free_valid <= 1'b1;
          free_tile  <= req_tile;
        end else begin
          active <= 1'b1;
        end
      end

      if (req_valid) begin
        more_beats <= req_beats != 8'd0;
      end else if (granted) begin
        next_beat  <= next_beat + 8'd1;
        more_beats <= next_beat + 8'd1 != beats;
      end

      // age of the waiting beat read
      if (granted || !read_valid) begin
        wait_count <= '0;
      end else if (wait_count != 4'd15) begin
        wait_count <= wait_count + 4'd1;
      end
      read_aged <= read_valid && !granted && wait_count >= 4'd6;

      // beat pipeline
      s1_valid  <= granted;
      s1_group  <= read_group;
      s1_last   <= next_beat + 8'd1 == beats;
      s2_valid  <= s1_valid;
      s2_group  <= s1_group;
      s2_last   <= s1_last;
      out_valid <= s2_valid;
      out_last  <= s2_valid && s2_last;

      // the tile is free once its last beat is out
      if (s2_valid && s2_last) begin
        active     <= 1'b0;
        free_valid <= 1'b1;
        free_tile  <= tile;
      end
    end
  end

  // four words from four banks, in the cycle after the read
  always_ff @(posedge clk) begin
    if (s2_valid) begin
      if (s2_group) begin
        out_data <= {bank_rdata[7], bank_rdata[6], bank_rdata[5], bank_rdata[4]};
      end else begin
        out_data <= {bank_rdata[3], bank_rdata[2], bank_rdata[1], bank_rdata[0]};
      end
    end
  end

  // The crossbar blocks banks on the age alone, so an aged read must still
  // be wanted.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      aged_valid: assert (!read_aged || read_valid);
    end
  end

  // requests only while no drain is in progress
  always_ff @(posedge clk) begin
    if (rst_n && req_valid) begin
      drain_idle: assert (!active);
    end
    if (rst_n) begin
      credit_range: assert (!(credit && credits == 9'h1FF));
    end
  end

endmodule
