// Stream input testbench
`timescale 1ps / 1ps

module tb_stream_in;

  localparam int PERIOD = 1176;

  logic clk = 1'b0;
  always #(PERIOD / 2) clk = !clk;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  logic         rst_n = 1'b0;
  logic         cold_rst_n = 1'b0;
  logic         tvalid = 1'b0;
  logic         tready;
  logic [127:0] tdata = '0;
  logic         tlast = 1'b0;
  logic         enable = 1'b1;
  logic         quiesce = 1'b0;
  logic         closed;
  logic [9:0]   free_ptr = '0;
  logic         empty;
  logic         write_valid;
  logic [8:0]   write_addr;
  logic [255:0] write_data;
  logic         packet_valid;
  logic [8:0]   packet_beats;
  logic         packet_pop = 1'b0;

  stream_in dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cold_rst_n   (cold_rst_n),
    .port_rst_n   (rst_n),
    .s_axis_tvalid(tvalid),
    .s_axis_tready(tready),
    .s_axis_tdata (tdata),
    .s_axis_tlast (tlast),
    .enable       (enable),
    .quiesce      (quiesce),
    .closed       (closed),
    .free_ptr     (free_ptr),
    .empty        (empty),
    .write_valid  (write_valid),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .packet_valid (packet_valid),
    .packet_beats (packet_beats),
    .packet_pop   (packet_pop)
  );

  function automatic logic [127:0] beat_value(input int packet, input int beat);
    return {32'(packet), 32'(beat), 32'hC0DE_0000 | 32'(packet), ~32'(beat)};
  endfunction

  // staging model
  logic [255:0] staging [512];
  bit           allocated [512];

  always @(posedge clk) begin
    if (write_valid)
      staging[write_addr] <= write_data;
  end

  // packet source, holding each beat until it is taken
  int lengths [$];
  int source_packet = 0;
  int source_beat = 0;
  int gap_percent = 0;
  bit source_on = 1'b0;

  always @(posedge clk) begin
    if (tvalid && tready) begin
      if (tlast) begin
        source_packet++;
        source_beat = 0;
      end else begin
        source_beat++;
      end
    end
    if (tvalid && !tready) begin
      tvalid <= 1'b1;
    end else if (source_on && source_packet < lengths.size() && ($urandom % 100) >= gap_percent) begin
      tvalid <= 1'b1;
      tdata <= beat_value(source_packet, source_beat);
      tlast <= source_beat == lengths[source_packet] - 1;
    end else begin
      tvalid <= 1'b0;
    end
  end

  // acceptance monitor: which packets give a record
  int accepted_beats = 0;
  int expect_records [$];
  bit packet_cut [int];
  int cut_packet = -1;
  int beats_in_reset = 0;

  always @(posedge clk) begin
    if (!rst_n)
      expect_records.delete();
    if (!rst_n && tready)
      beats_in_reset++;
    if (tvalid && tready) begin
      accepted_beats++;
      if (tlast && !packet_cut.exists(source_packet))
        expect_records.push_back(source_packet);
    end
  end

  // consumer: pop packets, check them, then free their words later
  int base = 0;
  int free_delay_percent = 0;
  int pending_free [$];
  int records = 0;
  bit consumer_on = 1'b1;

  always @(posedge clk) begin
    packet_pop <= 1'b0;
    if (!rst_n) begin
      base = 0;
      pending_free.delete();
      free_ptr <= '0;
    end else begin
      if (packet_valid && !packet_pop && consumer_on) begin
        int packet;
        int length;
        int stored;
        int words;
        packet_pop <= 1'b1;
        records++;
        check(expect_records.size() != 0, "record without a packet");
        if (expect_records.size() != 0) begin
          packet = expect_records.pop_front();
          length = lengths[packet];
          stored = length > 288 ? 288 : length;
          check(int'(packet_beats) == (length > 288 ? 289 : length),
                $sformatf("packet %0d beats %0d expected %0d", packet, packet_beats, length));
          for (int b = 0; b < stored; b++) begin
            logic [255:0] word;
            word = staging[(base + b / 2) % 512];
            check(word[128 * (b % 2) +: 128] == beat_value(packet, b),
                  $sformatf("packet %0d beat %0d in word %0d", packet, b, (base + b / 2) % 512));
          end
          words = (stored + 1) / 2;
          base = (base + words) % 1024;
          pending_free.push_back(words);
        end
      end
      if (pending_free.size() != 0 && ($urandom % 100) >= free_delay_percent)
        free_ptr <= free_ptr + 10'(pending_free.pop_front());
    end
  end

  // the ready rules
  always @(posedge clk) begin
    if (!rst_n)
      check(!tready || !rst_n, "tready low in reset");
  end

  task automatic run_until_done(input int limit, input string what);
    int cycles;
    cycles = 0;
    while ((source_packet < lengths.size() || expect_records.size() != 0 || !empty) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (!(source_packet == lengths.size() && expect_records.size() == 0 && empty))
      $display("state: packet %0d of %0d, beat %0d, records left %0d, empty %0d", source_packet, lengths.size(), source_beat, expect_records.size(), empty);
    check(source_packet == lengths.size() && expect_records.size() == 0 && empty,
          {what, ": every packet taken and checked"});
  endtask

  initial begin
    $display("tb_stream_in: cold reset");
    repeat (4) @(posedge clk);
    #1 cold_rst_n = 1'b1;
    rst_n = 1'b1;
    source_on = 1'b1;

    $display("tb_stream_in: packets of several lengths");
    lengths = '{1, 2, 3, 17, 18, 19, 100, 287, 288, 5};
    run_until_done(5000, "lengths");

    $display("tb_stream_in: packets over 288 beats are cut");
    lengths.push_back(289);
    lengths.push_back(300);
    lengths.push_back(1100);
    lengths.push_back(4);
    run_until_done(5000, "cut");

    $display("tb_stream_in: gaps and a slow consumer fill staging");
    gap_percent = 30;
    free_delay_percent = 100;
    for (int i = 0; i < 40; i++)
      lengths.push_back(1 + $urandom % 120);
    begin
      int low_cycles;
      low_cycles = 0;
      for (int c = 0; c < 6000; c++) begin
        @(posedge clk);
        if (!tready)
          low_cycles++;
        if (c == 3000)
          free_delay_percent = 90;
      end
      check(low_cycles > 100, $sformatf("tready low while staging is full (%0d cycles)", low_cycles));
    end
    free_delay_percent = 0;
    run_until_done(20000, "full staging");

    $display("tb_stream_in: disable stops at a packet boundary");
    gap_percent = 0;
    lengths.push_back(50);
    lengths.push_back(50);
    do @(posedge clk); while (source_beat != 10);
    #1 enable = 1'b0;
    repeat (200) @(posedge clk);
    check(source_packet == lengths.size() - 1 && source_beat == 0, "first packet finished, second not started");
    check(!tready, "tready low while disabled");
    #1 enable = 1'b1;
    run_until_done(2000, "enable again");

    $display("tb_stream_in: quiesce closes the input");
    lengths.push_back(30);
    lengths.push_back(30);
    do @(posedge clk); while (source_beat != 5);
    #1 quiesce = 1'b1;
    repeat (100) @(posedge clk);
    check(closed && source_beat == 0, "closed at the packet boundary");
    #1 quiesce = 1'b0;
    run_until_done(2000, "after quiesce");

    $display("tb_stream_in: warm reset with a packet open");
    lengths.push_back(80);
    lengths.push_back(7);
    lengths.push_back(9);
    do @(posedge clk); while (source_beat != 40);
    #1 rst_n = 1'b0;
    packet_cut[source_packet] = 1'b1;
    repeat (8) @(posedge clk);
    check(beats_in_reset == 0, "no beat taken in reset");
    #1 rst_n = 1'b1;
    run_until_done(2000, "after warm reset");

    $display("tb_stream_in: warm reset at a packet boundary drops nothing");
    lengths.push_back(6);
    lengths.push_back(6);
    do @(posedge clk); while (source_packet != lengths.size() - 1 || source_beat != 0);
    #1 rst_n = 1'b0;
    // the loop may see the boundary a cycle late, with a new packet open
    if (source_beat != 0)
      packet_cut[source_packet] = 1'b1;
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    run_until_done(2000, "boundary reset");

    $display("tb_stream_in: cold reset forgets the open packet");
    lengths.push_back(60);
    lengths.push_back(3);
    do @(posedge clk); while (source_beat != 20);
    #1 rst_n = 1'b0;
    cold_rst_n = 1'b0;
    source_on = 1'b0;
    packet_cut[source_packet] = 1'b1;
    // the source side is reset too, and starts again with a new packet
    repeat (5) @(posedge clk);
    #1 tvalid = 1'b0;
    source_packet++;
    source_beat = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    cold_rst_n = 1'b1;
    source_on = 1'b1;
    run_until_done(2000, "cold reset");

    $display("tb_stream_in: %0d checks, %0d errors, %0d records", checks, errors, records);
    if (errors == 0)
      $display("tb_stream_in: PASS");
    else
      $display("tb_stream_in: FAIL");
    $finish;
  end

  initial begin
    #(PERIOD * 100000);
    $display("tb_stream_in: FAIL time-out");
    $finish;
  end

endmodule
