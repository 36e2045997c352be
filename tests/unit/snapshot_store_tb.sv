// snapshot_store unit testbench

module snapshot_store_tb;
  import olney_pkg::*;
  import filter_model_pkg::*;

  localparam int CYCLES = 100000;

  logic         clk;
  logic         rst;
  logic         ss_req;
  logic         ss_we;
  logic [7:0]   ss_row;
  logic [511:0] ss_wdata;
  logic         ss_rvalid;
  logic [511:0] ss_rdata;

  snapshot_store dut (.*);

  logic [511:0] contents [256];
  logic         written [256];
  logic [511:0] expected[$];
  int           issued[$];
  int cycle;
  int errors;
  int reads;
  int writes;

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  // Report a mismatch
  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // Check read data two cycles after each read, and that it holds until the next
  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      if (ss_rvalid) begin
        if (expected.size() == 0) begin
          fail("ss_rvalid without a read");
        end
        else begin
          if (cycle - issued.pop_front() != 2) begin
            fail("read latency");
          end
          if (ss_rdata !== expected.pop_front()) begin
            fail("read data");
          end
        end
      end
      if (ss_req && !ss_we) begin
        expected.push_back(contents[ss_row]);
        issued.push_back(cycle);
        reads++;
      end
      if (ss_req && ss_we) begin
        contents[ss_row] = ss_wdata;
        written[ss_row] = 1'b1;
        writes++;
      end
    end
  end

  // Random reads and writes; snapshot rows are addressed as the filter does
  always @(negedge clk) begin
    logic [7:0] row;
    row = snapshot_row(16'($urandom), $urandom_range(7));
    ss_req <= $urandom_range(1) == 0;
    ss_we <= $urandom_range(1) == 0 || !written[row];
    ss_row <= row;
    ss_wdata <= {16{$urandom}};
  end

  initial begin
    for (int i = 0; i < 256; i++) begin
      written[i] = 1'b0;
    end
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    $display("snapshot_store_tb: %0d cycles of random traffic", CYCLES);
    repeat (CYCLES) @(negedge clk);
    $display("snapshot_store_tb: reads %0d, writes %0d", reads, writes);
    if (reads == 0 || writes == 0) begin
      fail("reads or writes never exercised");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
