// Small synchronous FIFO
module huff_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear,

  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR = $clog2(DEPTH);

  logic [WIDTH-1:0] entry_q [DEPTH];
  logic [PTR-1:0]   read_q;
  logic [PTR-1:0]   write_q;

  assign head = entry_q[read_q];

  // store entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_q] <= push_data;
    end
  end

  // move pointers
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_q  <= '0;
      write_q <= '0;
      count   <= '0;
    end else begin
      if (push) begin
        write_q <= write_q + 1'b1;
      end
      if (pop) begin
        read_q <= read_q + 1'b1;
      end
      count <= count + push - pop;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (!(pop && count == 0)) else $error("huff_fifo: pop from an empty FIFO");
      assert (!(push && !pop && count == ($clog2(DEPTH+1))'(DEPTH))) else $error("huff_fifo: push into a full FIFO");
    end
  end

endmodule
