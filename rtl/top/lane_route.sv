// Decoder lanes to slice symbol ports
module lane_route (
  input  logic             clk,
  input  logic             rst_n,

  // decoder lanes
  input  logic [3:0]       lane_valid,
  input  logic [3:0][15:0] lane_data,
  input  logic [3:0][1:0]  lane_bytes,
  input  logic [3:0]       lane_last,
  input  logic [3:0][1:0]  lane_slice,
  input  logic [3:0][1:0]  lane_tile,

  // slice symbol ports, data shared by all slices
  output logic [3:0][3:0]  sym_valid,
  output logic [3:0][3:0]  sym_last,
  output logic [63:0]      sym_data,
  output logic [7:0]       sym_bytes,
  output logic [7:0]       sym_tile
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid <= '0;
      sym_last <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        for (int l = 0; l < 4; l++) begin
          sym_valid[s][l] <= lane_valid[l] && lane_slice[l] == s[1:0];
          sym_last[s][l] <= lane_valid[l] && lane_last[l] && lane_slice[l] == s[1:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (lane_valid[l]) begin
        sym_data[16*l +: 16] <= lane_data[l];
        sym_bytes[2*l +: 2] <= lane_bytes[l];
        sym_tile[2*l +: 2] <= lane_tile[l];
      end
    end
  end

  // a lane ends its stream only with a transfer
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (rst_n)
        assert (lane_valid[l] || !lane_last[l]);
    end
  end

endmodule
