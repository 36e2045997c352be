// sample_ring unit testbench

module sample_ring_tb;

  localparam int CYCLES = 200000;

  logic         clk;
  logic         rst;
  logic         ring_we;
  logic [9:0]   ring_waddr;
  logic [127:0] ring_wdata;
  logic         fr_req;
  logic [9:0]   fr_addr;
  logic         fr_gnt;
  logic         fr_rvalid;
  logic [127:0] fr_rdata;
  logic         pr_req;
  logic [9:0]   pr_addr;
  logic         pr_gnt;
  logic         pr_rvalid;
  logic [127:0] pr_rdata;

  sample_ring dut (.*);

  // reference contents and reads in flight
  typedef struct {
    logic         port_f;
    logic [127:0] data;
    int           grant_cycle;
  } read_t;

  logic [127:0] contents [1024];
  logic         written [1024];
  read_t        reads[$];

  int cycle;
  int errors;
  int reads_f;
  int reads_p;
  int refused_f;
  int refused_p;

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

  // Check grants, read data and latency at each edge
  always @(posedge clk) begin
    read_t entry;
    cycle++;
    if (!rst) begin
      if (fr_gnt !== (fr_req && !ring_we)) begin
        fail("fr_gnt");
      end
      if (pr_gnt !== (pr_req && !ring_we && !fr_req)) begin
        fail("pr_gnt");
      end

      // read data two cycles after the grant
      if (fr_rvalid || pr_rvalid) begin
        if (reads.size() == 0) begin
          fail("read data without a request");
        end
        else begin
          entry = reads.pop_front();
          if (cycle - entry.grant_cycle != 2) begin
            fail($sformatf("read data %0d cycles after the grant", cycle - entry.grant_cycle));
          end
          if (fr_rvalid !== entry.port_f || pr_rvalid !== !entry.port_f) begin
            fail("read valid on the wrong port");
          end
          if ((entry.port_f ? fr_rdata : pr_rdata) !== entry.data) begin
            fail("read data");
          end
        end
      end

      // requests of this cycle
      if (fr_gnt) begin
        entry.port_f = 1'b1;
        entry.data = contents[fr_addr];
        entry.grant_cycle = cycle;
        reads.push_back(entry);
        reads_f++;
      end
      else if (fr_req) begin
        refused_f++;
      end
      if (pr_gnt) begin
        entry.port_f = 1'b0;
        entry.data = contents[pr_addr];
        entry.grant_cycle = cycle;
        reads.push_back(entry);
        reads_p++;
      end
      else if (pr_req) begin
        refused_p++;
      end
      if (ring_we) begin
        contents[ring_waddr] = ring_wdata;
        written[ring_waddr] = 1'b1;
      end
    end
  end

  // Random traffic; reads only of written slots
  always @(negedge clk) begin
    logic [9:0] address_f;
    logic [9:0] address_p;
    address_f = 10'($urandom);
    address_p = 10'($urandom);
    ring_we <= $urandom_range(3) == 0;
    ring_waddr <= 10'($urandom);
    ring_wdata <= {$urandom, $urandom, $urandom, $urandom};
    fr_req <= $urandom_range(2) == 0 && written[address_f];
    fr_addr <= address_f;
    pr_req <= $urandom_range(1) == 0 && written[address_p];
    pr_addr <= address_p;
  end

  initial begin
    for (int i = 0; i < 1024; i++) begin
      written[i] = 1'b0;
    end
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    $display("sample_ring_tb: %0d cycles of random traffic", CYCLES);
    repeat (CYCLES) @(negedge clk);
    $display("sample_ring_tb: reads F %0d, P %0d, refused F %0d, P %0d", reads_f, reads_p, refused_f, refused_p);
    if (reads_f == 0 || reads_p == 0 || refused_f == 0 || refused_p == 0) begin
      fail("a port or its refusal never exercised");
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
