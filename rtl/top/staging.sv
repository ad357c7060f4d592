// Staging buffer arbiter
module staging #(
  parameter int READERS = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  // write from the stream input
  input  logic         write_valid,
  input  logic [8:0]   write_addr,
  input  logic [255:0] write_data,

  // readers
  input  logic [READERS-1:0]       read_req,
  input  logic [READERS-1:0][8:0]  read_addr,
  output logic [READERS-1:0]       read_gnt,
  output logic [READERS-1:0]       read_valid,
  output logic [READERS-1:0][255:0] read_data,

  // SRAMs, even words in 0 and odd words in 1
  output logic [1:0]       sram_ce,
  output logic [1:0]       sram_we,
  output logic [1:0][7:0]  sram_addr,
  output logic [255:0]     sram_wdata,
  input  logic [1:0][255:0] sram_rdata
);

  logic [1:0][READERS-1:0] grant;
  logic [1:0][READERS-1:0] grant_stage;
  logic [1:0][255:0]       data;
  logic [READERS-1:0]      data_select;

  for (genvar s = 0; s < 2; s++) begin : g_sram
    logic                        write_here;
    logic [READERS-1:0]          request;
    logic [READERS-1:0]          priority_mask;
    logic [READERS-1:0]          masked;
    logic [READERS-1:0]          pick;
    logic [7:0]                  read_row;

    assign write_here = write_valid && write_addr[0] == s[0];

    always_comb begin
      for (int r = 0; r < READERS; r++)
        request[r] = read_req[r] && read_addr[r][0] == s[0];
    end

    // round robin from the mask, lowest index first
    assign masked = request & priority_mask;

    assign pick = masked != '0 ? masked & (~masked + 1'b1) : request & (~request + 1'b1);

    assign grant[s] = write_here ? '0 : pick;

    // mask every reader up to the granted one
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_mask <= '1;
      end else if (grant[s] != '0) begin
        for (int r = 0; r < READERS; r++)
          priority_mask[r] <= |(grant[s] & ((READERS'(1) << r) - READERS'(1)));
      end
    end

    always_comb begin
      read_row = '0;
      for (int r = 0; r < READERS; r++) begin
        if (pick[r])
          read_row = read_row | read_addr[r][8:1];
      end
    end

    assign sram_ce[s] = write_here || request != '0;
    assign sram_we[s] = write_here;
    assign sram_addr[s] = write_here ? write_addr[8:1] : read_row;

    // data two cycles after the grant
    always_ff @(posedge clk) begin
      if (!rst_n)
        grant_stage[s] <= '0;
      else
        grant_stage[s] <= grant[s];
    end

    always_ff @(posedge clk) begin
      data[s] <= sram_rdata[s];
    end
  end

  assign sram_wdata = write_data;
  assign read_gnt = grant[0] | grant[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      data_select <= '0;
    end else begin
      read_valid <= grant_stage[0] | grant_stage[1];
      data_select <= grant_stage[1];
    end
  end

  for (genvar r = 0; r < READERS; r++) begin : g_reader
    assign read_data[r] = data_select[r] ? data[1] : data[0];
  end

endmodule
