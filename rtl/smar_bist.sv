// Memory BIST controller

module smar_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trst_n,
  input  logic        bist_start,
  output logic        bist_stop,
  input  logic        datapath_idle,
  output logic        bist_enable,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_address,
  output logic        bist_data,
  output logic        bist_clear,
  input  logic [10:0] fail,
  output logic [11:0] bist_status
);

  typedef enum logic [3:0] {
    IDLE,
    STOP,
    GAP_BEFORE,
    ENABLE,
    CLEAR,
    MARCH,
    DRAIN,
    GAP_AFTER,
    DISABLE,
    DONE
  } bist_state_t;

  // March C- elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // A collar compares a read in the third cycle after the operation.
  localparam logic [1:0] COMPARE_LATENCY = 2'd3;

  bist_state_t state;
  bist_state_t state_next;
  logic        start_s;
  logic        tap_live;
  logic        start_seen_q;
  logic        start_edge;
  logic        start_accepted;
  logic        bist_enable_q;
  logic        enable_next;
  logic [2:0]  element_q;
  logic [2:0]  element_next;
  logic        phase_q;
  logic        phase_next;
  logic [7:0]  address_next;
  logic        read_next;
  logic        write_next;
  logic        data_next;
  logic        last_operation;
  logic [1:0]  drain_q;
  logic        done_q;
  logic [10:0] fail_status_q;

  // bring the start and the TAP reset in
  smar_sync u_start_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (bist_start),
    .q    (start_s)
  );

  smar_sync u_trst_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (trst_n),
    .q    (tap_live)
  );

  // The detector resets to "seen high", so a start level that is already high
  // when rst_n releases, as after a finished test, starts nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen_q <= 1'b1;
    end else if (!tap_live) begin
      start_seen_q <= 1'b1;
    end else begin
      start_seen_q <= start_s;
    end
  end

  assign start_edge = tap_live && start_s && !start_seen_q;
  assign start_accepted = start_edge && (state == IDLE || state == DONE);

  // advance through the March elements
  function automatic logic element_down(logic [2:0] element);
    return (element == 3'd3) || (element == 3'd4);
  endfunction

  function automatic logic element_single(logic [2:0] element);
    return (element == 3'd0) || (element == LAST_ELEMENT);
  endfunction

  function automatic logic element_reads_one(logic [2:0] element);
    return (element == 3'd2) || (element == 3'd4);
  endfunction

  assign last_operation = (element_q == LAST_ELEMENT) && (bist_address == 8'hFF);

  always_comb begin
    element_next = element_q;
    phase_next = 1'b0;
    address_next = bist_address;
    if (!element_single(element_q) && !phase_q) begin
      phase_next = 1'b1;
    end else if (bist_address == (element_down(element_q) ? 8'h00 : 8'hFF)) begin
      element_next = element_q + 3'd1;
      address_next = element_down(element_q + 3'd1) ? 8'hFF : 8'h00;
    end else if (element_down(element_q)) begin
      address_next = bist_address - 8'd1;
    end else begin
      address_next = bist_address + 8'd1;
    end
  end

  // sequence the test
  always_comb begin
    state_next = state;
    enable_next = bist_enable_q;
    read_next = 1'b0;
    write_next = 1'b0;
    data_next = 1'b0;
    case (state)
      IDLE, DONE: begin
        if (start_accepted) begin
          state_next = STOP;
        end
      end
      STOP: begin
        if (datapath_idle) begin
          state_next = GAP_BEFORE;
        end
      end
      GAP_BEFORE: begin
        state_next = ENABLE;
        enable_next = 1'b1;
      end
      ENABLE: begin
        state_next = CLEAR;
      end
      CLEAR: begin
        state_next = MARCH;
        write_next = 1'b1;
      end
      MARCH: begin
        if (last_operation) begin
          state_next = DRAIN;
        end else begin
          read_next = !element_single(element_next) ? !phase_next : (element_next == LAST_ELEMENT);
          write_next = !read_next;
          data_next = element_reads_one(element_next) ^ phase_next;
        end
      end
      DRAIN: begin
        if (drain_q == COMPARE_LATENCY - 2'd1) begin
          state_next = GAP_AFTER;
        end
      end
      GAP_AFTER: begin
        state_next = DISABLE;
        enable_next = 1'b0;
      end
      DISABLE: begin
        state_next = DONE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // register the state and the broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_enable_q <= 1'b0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      state <= state_next;
      bist_enable_q <= enable_next;
      bist_read <= read_next;
      bist_write <= write_next;
      bist_data <= data_next;
      bist_clear <= (state == ENABLE);
    end
  end

  assign bist_enable = bist_enable_q;

  // step the address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_q <= '0;
      phase_q <= 1'b0;
      bist_address <= '0;
    end else if (state == CLEAR) begin
      element_q <= '0;
      phase_q <= 1'b0;
      bist_address <= '0;
    end else if (state == MARCH && !last_operation) begin
      element_q <= element_next;
      phase_q <= phase_next;
      bist_address <= address_next;
    end
  end

  // wait out the compare latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_q <= '0;
    end else if (state == DRAIN) begin
      drain_q <= drain_q + 2'd1;
    end else begin
      drain_q <= '0;
    end
  end

  // stop the datapath until rst_n
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_stop <= 1'b0;
    end else if (start_accepted) begin
      bist_stop <= 1'b1;
    end
  end

  // keep the status until rst_n or the next start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      fail_status_q <= '0;
    end else if (start_accepted) begin
      done_q <= 1'b0;
      fail_status_q <= '0;
    end else if (state == DISABLE) begin
      done_q <= 1'b1;
      fail_status_q <= fail;
    end
  end

  assign bist_status = {fail_status_q, done_q};

  // Check for an idle cycle on each side of every enable change. The collars
  // add one stage, so the same gap reaches the macro pins one cycle later.
  always_ff @(posedge clk) begin
    enable_gap: assert (enable_next == bist_enable_q || !(bist_read || bist_write || read_next || write_next));
    datapath_stopped: assert (state == IDLE || state == STOP || datapath_idle);
  end

endmodule
