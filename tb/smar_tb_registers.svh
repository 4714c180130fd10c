// Register port master

  // expected register contents, as a read would return them now
  logic [31:0] shadow [REGISTER_COUNT] = RESET_VALUE;

  bit register_busy = 1'b0;
  bit reset_acted = 1'b0;
  int rst_n_low_edges = 0;
  longint register_accesses = 0;

  // One four-phase access. The request is held through any reset until it is acknowledged.
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    bit acknowledged_in_reset;
    wait (!register_busy);
    register_busy = 1'b1;
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= write ? data : 32'h0;

    // wait for the acknowledge
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited == 4000) report_error($sformatf("no cfg_ack for %s of address 0x%02h", write ? "write" : "read", address));
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    acknowledged_in_reset = !rst_n;
    cfg_req <= 1'b0;
    cfg_we <= 1'b0;
    cfg_wdata <= 32'h0;

    // A write acknowledged while rst_n is low was done before the reset, which then cleared it.
    if (write && address < REGISTER_COUNT && !acknowledged_in_reset)
      shadow[address] = data & WRITE_MASK[address] | shadow[address] & ~WRITE_MASK[address];

    // wait for the acknowledge to drop
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited == 4000) report_error($sformatf("cfg_ack stuck high after access to 0x%02h", address));
    end while (cfg_ack !== 1'b0);
    register_accesses++;
    register_busy = 1'b0;
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  task automatic register_check(logic [7:0] address, logic [31:0] expected);
    logic [31:0] data;
    register_read(address, data);
    check_equal($sformatf("register 0x%02h", address), data, expected);
  endtask

  // Read back every register that holds a value the bench knows.
  task automatic register_check_all();
    for (int a = 0; a < REGISTER_COUNT; a++)
      if (a != ADDRESS_STATUS && a != ADDRESS_LOOP) register_check(a[7:0], shadow[a]);
  endtask

  // register port rules, every cfg_clk edge
  always @(posedge cfg_clk) if (reset_acted) begin
    if (!rst_n) rst_n_low_edges++;
    else rst_n_low_edges = 0;
    if (cfg_ack === 1'b0 && cfg_rdata !== 32'h0)
      report_error($sformatf("cfg_rdata 0x%h while cfg_ack is low", cfg_rdata));
    if (!cfg_rst_n && cfg_ack !== 1'b0)
      report_error("cfg_ack high while cfg_rst_n is asserted");
    if (rst_n_low_edges > 3 && cfg_ack !== 1'b0)
      report_error($sformatf("cfg_ack high %0d cfg_clk edges into rst_n", rst_n_low_edges));
  end
