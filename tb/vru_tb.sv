// Erfurt-VRU top testbench

module vru_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 16;
  localparam int DATA_BITS = 64 * LANES;
  localparam int BEAT_BITS = DATA_BITS + 16;
  localparam int MAX_COMMANDS = 4096;
  localparam int MAX_BEATS = 32768;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int PRINT_LIMIT = 40;
  localparam int RESULT_SLOTS = 8;
  localparam int COMMAND_SLOTS = 4;
  localparam int ISSUE_LIMIT = 24;
  localparam int LATENCY_LIMIT = 40;
  localparam int FOLD_EDGES = 8;
  localparam int RESULT_LOAD_EDGES = 38;

  // Edges after the last edge that samples a reset low
  localparam int CORE_QUIET_EDGES = 4;
  localparam int REGISTER_QUIET_EDGES = 4;

  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_FLAGS = 8'h04;
  localparam logic [7:0] ADDRESS_INFO = 8'h08;
  localparam logic [31:0] CTRL_ENABLE = 32'h0000_0001;
  localparam logic [31:0] CTRL_IE_NX = 32'h0000_0010;
  localparam logic [31:0] CTRL_IE_OF = 32'h0000_0020;
  localparam logic [31:0] CTRL_IE_NV = 32'h0000_0040;
  localparam logic [31:0] CTRL_FIELDS = 32'h0000_0071;
  localparam logic [31:0] INFO_VALUE = 32'h0001_0010;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Flag bits, in res_flags and in FLAGS alike
  localparam logic [2:0] FLAG_NX = 3'b001;
  localparam logic [2:0] FLAG_OF = 3'b010;
  localparam logic [2:0] FLAG_NV = 3'b100;

  // Ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic elem_valid = 1'b0;
  logic [DATA_BITS-1:0] elem_data = '0;
  logic [LANES-1:0] elem_mask = '0;
  logic elem_ready;
  logic cmd_valid = 1'b0;
  logic [8:0] cmd_length = '0;
  logic [63:0] cmd_scalar = '0;
  logic [7:0] cmd_tag = '0;
  logic cmd_ready;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_value;
  logic [7:0] res_tag;
  logic [2:0] res_flags;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;

  vru_top dut (
    .clk (clk),
    .reg_clk (reg_clk),
    .rst_n (rst_n),
    .reg_rst_n (reg_rst_n),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .elem_valid (elem_valid),
    .elem_data (elem_data),
    .elem_mask (elem_mask),
    .elem_ready (elem_ready),
    .cmd_valid (cmd_valid),
    .cmd_length (cmd_length),
    .cmd_scalar (cmd_scalar),
    .cmd_tag (cmd_tag),
    .cmd_ready (cmd_ready),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_value (res_value),
    .res_tag (res_tag),
    .res_flags (res_flags),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata (s_axi_wdata),
    .s_axi_wstrb (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata (s_axi_rdata),
    .s_axi_rresp (s_axi_rresp),
    .irq (irq)
  );

  // Command vectors
  typedef struct {
    int length;
    logic [7:0] tag;
    logic [63:0] scalar;
    logic [63:0] value;
    logic [2:0] flags;
    int beat_base;
    int beats;
  } command_t;

  command_t commands[$];
  logic [BEAT_BITS-1:0] beat_table[$];
  logic [127:0] command_file [MAX_COMMANDS];
  logic [127:0] expected_file [MAX_COMMANDS];
  logic [BEAT_BITS-1:0] beat_file [MAX_BEATS];

  // Scoreboard, in the order in which commands are taken
  typedef struct {
    int command;
    int accept_edge;
    int first_beat_edge;
    int last_beat_edge;
    int beats_taken;
    int result_edge;
    int load_edge;
    bit mismatch;
  } issued_t;

  typedef struct {
    int serial;
    int beat;
  } owed_t;

  issued_t issued[$];
  int expected_results[$];
  owed_t owed_beats[$];

  // Run control
  string test_name = "";
  int seed = 1;
  real period_ns = 0.889;
  int edge_count = 0;
  int errors = 0;
  bit judging = 1'b0;
  bit stop_requested = 1'b0;
  bit setup_done = 1'b0;
  string set_names[$];
  int set_first[string];
  int set_count[string];

  // Senders and result consumer
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

  int command_source[$];
  int command_current = -1;
  int command_gap = 0;
  int command_gap_max = 0;
  int bubble_percent = 0;
  bit beat_presented = 1'b0;
  ready_mode_t ready_mode = READY_HIGH;
  int ready_phase = 0;
  int ready_phase_left = 0;

  // Sender outputs, applied at the falling edge of clk
  logic next_cmd_valid = 1'b0;
  logic [8:0] next_cmd_length = '0;
  logic [63:0] next_cmd_scalar = '0;
  logic [7:0] next_cmd_tag = '0;
  logic next_elem_valid = 1'b0;
  logic [DATA_BITS-1:0] next_elem_data = '0;
  logic [LANES-1:0] next_elem_mask = '0;
  logic next_res_ready = 1'b0;

  // Outputs as the next rising edge samples them
  logic sampled_cmd_ready = 1'b0;
  logic sampled_elem_ready = 1'b0;
  logic sampled_res_valid = 1'b0;
  logic [63:0] sampled_res_value = '0;
  logic [7:0] sampled_res_tag = '0;
  logic [2:0] sampled_res_flags = '0;
  logic sampled_awready = 1'b0;
  logic sampled_wready = 1'b0;
  logic sampled_bvalid = 1'b0;
  logic [1:0] sampled_bresp = '0;
  logic sampled_arready = 1'b0;
  logic sampled_rvalid = 1'b0;
  logic [31:0] sampled_rdata = '0;
  logic [1:0] sampled_rresp = '0;
  logic sampled_irq = 1'b0;

  // Core domain monitor state
  bit command_taken_now = 1'b0;
  bit beat_taken_now = 1'b0;
  bit core_reset_active = 1'b0;
  int core_reset_first_edge = -1;
  int core_reset_last_edge = -100;
  int core_reset_count = 0;
  bit ready_rise_pending = 1'b0;
  int ready_rise_edge = -1;
  int commands_at_reset_edge = 0;
  int beats_at_reset_edge = 0;
  int abandoned_results = 0;
  int last_beat_edge_any = -100;
  int started_open = 0;
  int started_open_max = 0;
  int results_received = 0;
  logic [2:0] result_flags_seen = '0;
  bit result_hold = 1'b0;
  logic [63:0] held_value = '0;
  logic [7:0] held_tag = '0;
  logic [2:0] held_flags = '0;
  bit stray_reported = 1'b0;
  int last_result_edge = -100;
  int command_block_edge = -1;

  // Register domain monitor state
  typedef struct {
    logic [7:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int held_edge;
  } write_t;

  typedef struct {
    logic [7:0] address;
    int handshake_edge;
  } read_t;

  bit register_reset_active = 1'b0;
  int register_reset_first_edge = -1;
  int register_reset_last_edge = -100;
  int writes_at_reset_edge = 0;
  logic [7:0] write_addresses[$];
  logic [35:0] write_payloads[$];
  write_t writes_held[$];
  read_t reads_held[$];
  logic [31:0] ctrl_model = '0;
  bit write_response_hold = 1'b0;
  logic [1:0] held_bresp = '0;
  bit read_response_hold = 1'b0;
  logic [31:0] held_rdata = '0;
  logic [1:0] held_rresp = '0;
  bit previous_bvalid = 1'b0;
  bit previous_irq = 1'b0;
  int write_effect_edge = -1;
  int irq_rise_edge = -1;
  int irq_fall_edge = -1;
  int irq_low_samples = 0;
  int axi_aw_edge = -1;
  int axi_w_edge = -1;
  int axi_ar_edge = -1;
  bit address_pending = 1'b0;
  bit data_pending = 1'b0;
  bit read_pending = 1'b0;

  // Access requests to the master process
  bit access_write = 1'b0;
  bit access_read = 1'b0;
  logic [7:0] access_address = '0;
  logic [31:0] access_data = '0;
  logic [3:0] access_strobe = '0;
  int access_address_delay = 0;
  int access_data_delay = 0;
  int access_hold = 0;
  bit access_immediate = 1'b0;
  int accesses_requested = 0;
  int accesses_done = 0;
  logic [1:0] access_write_response = '0;
  logic [1:0] access_read_response = '0;
  logic [31:0] access_read_data = '0;

  // Reporting
  function automatic void note(input string message);
    $display("[%0d] %s", edge_count, message);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("ERROR [%s, edge %0d] %s", test_name, edge_count, message);
    end
    if (errors == PRINT_LIMIT) begin
      $display("ERROR further errors are counted but not printed");
    end
  endfunction

  task automatic finish_run();
    $display("[%0d] %s: %0d commands taken, %0d results checked, %0d results dropped by rst_n, %0d errors",
             edge_count, test_name, issued.size(), results_received, abandoned_results, errors);
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // Stop the caller and end the run from one place
  task automatic abort(input string message);
    fail(message);
    stop_requested = 1'b1;
    wait (1'b0);
  endtask

  // Clocks
  task automatic run_clock();
    int period_ps;
    int high_ps;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      reg_clk = ~reg_clk;
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  endtask

  // reg_clk rises at the odd edges of clk
  function automatic bit is_register_edge(input int edge_number);
    return (edge_number % 2) == 1;
  endfunction

  function automatic int first_register_edge_after(input int edge_number);
    return is_register_edge(edge_number + 1) ? edge_number + 1 : edge_number + 2;
  endfunction

  // Formatting
  function automatic string flag_text(input logic [2:0] flags);
    return $sformatf("%s%s%s", flags[2] ? "NV " : "-- ", flags[1] ? "OF " : "-- ", flags[0] ? "NX" : "--");
  endfunction

  function automatic string command_text(input int index);
    return $sformatf("tag %02h length %0d", commands[index].tag, commands[index].length);
  endfunction

  // Vector sets
  task automatic load_set(input string name);
    string base;
    int first;
    int count;
    int handle;
    int beats_total;
    int lines;
    command_t command;

    base = {"tests/cases/", name};
    handle = $fopen({base, "_cmd.hex"}, "r");
    if (handle == 0) abort({"cannot open ", base, "_cmd.hex"});
    $fclose(handle);
    handle = $fopen({base, "_beats.hex"}, "r");
    if (handle == 0) abort({"cannot open ", base, "_beats.hex"});
    $fclose(handle);
    handle = $fopen({base, "_exp.hex"}, "r");
    if (handle == 0) abort({"cannot open ", base, "_exp.hex"});
    $fclose(handle);

    // Mark every word to find the end of each file
    for (int i = 0; i < MAX_COMMANDS; i++) begin
      command_file[i] = '1;
      expected_file[i] = '1;
    end
    for (int i = 0; i < MAX_BEATS; i++) begin
      beat_file[i] = '1;
    end
    $readmemh({base, "_cmd.hex"}, command_file);
    $readmemh({base, "_beats.hex"}, beat_file);
    $readmemh({base, "_exp.hex"}, expected_file);

    count = 0;
    while (count < MAX_COMMANDS && command_file[count][127:112] != 16'hFFFF) begin
      count++;
    end
    if (count == MAX_COMMANDS) abort({base, "_cmd.hex has no end marker"});

    beats_total = 0;
    for (int i = 0; i < count; i++) begin
      beats_total += (int'(command_file[i][127:112]) + LANES - 1) / LANES;
    end
    if (beats_total > MAX_BEATS) abort($sformatf("%s needs %0d beats, more than the bench holds", name, beats_total));

    // Check that each file has exactly the lines that the commands need
    lines = 0;
    while (lines < MAX_BEATS && beat_file[lines] != '1) begin
      lines++;
    end
    if (lines != beats_total) begin
      abort($sformatf("%s_beats.hex holds %0d beats, its commands need %0d", name, lines, beats_total));
    end
    lines = 0;
    while (lines < MAX_COMMANDS && expected_file[lines] != '1) begin
      lines++;
    end
    if (lines != count) begin
      abort($sformatf("%s_exp.hex holds %0d results for %0d commands", name, lines, count));
    end

    first = commands.size();
    beats_total = 0;
    for (int i = 0; i < count; i++) begin
      command.length = int'(command_file[i][127:112]);
      command.tag = command_file[i][111:104];
      command.scalar = command_file[i][63:0];
      command.value = expected_file[i][63:0];
      command.flags = expected_file[i][114:112];
      command.beats = (command.length + LANES - 1) / LANES;
      command.beat_base = beat_table.size() + beats_total;
      beats_total += command.beats;
      if (command.length > 511) abort($sformatf("%s command %0d has length %0d", name, i, command.length));
      if (command_file[i][103:64] != '0 || expected_file[i][119:115] != '0 || expected_file[i][111:64] != '0) begin
        abort($sformatf("%s line %0d has bits set in a field that must be zero", name, i));
      end
      if (expected_file[i][127:120] != command.tag) begin
        abort($sformatf("%s line %0d: expected tag %02h, command tag %02h", name, i, expected_file[i][127:120], command.tag));
      end
      commands.push_back(command);
    end
    for (int i = 0; i < beats_total; i++) begin
      beat_table.push_back(beat_file[i]);
    end
    set_first[name] = first;
    set_count[name] = count;
    note($sformatf("loaded set %s: %0d commands, %0d beats", name, count, beats_total));
  endtask

  function automatic int find_command(input int first, input int count, input int min_length, input int max_length);
    for (int i = first; i < first + count; i++) begin
      if (commands[i].length >= min_length && commands[i].length <= max_length) return i;
    end
    return -1;
  endfunction

  function automatic int find_flags(input int first, input int count, input logic [2:0] flags);
    for (int i = first; i < first + count; i++) begin
      if (commands[i].flags == flags && commands[i].length > 0) return i;
    end
    return -1;
  endfunction

  function automatic int result_latency(input int serial);
    if (commands[issued[serial].command].beats == 0) begin
      return issued[serial].result_edge - issued[serial].accept_edge;
    end
    return issued[serial].result_edge - issued[serial].last_beat_edge;
  endfunction

  // Drive the inputs and sample the outputs between edges, away from every clock edge
  always @(negedge clk) begin
    cmd_valid <= next_cmd_valid;
    cmd_length <= next_cmd_length;
    cmd_scalar <= next_cmd_scalar;
    cmd_tag <= next_cmd_tag;
    elem_valid <= next_elem_valid;
    elem_data <= next_elem_data;
    elem_mask <= next_elem_mask;
    res_ready <= next_res_ready;
    sampled_cmd_ready <= cmd_ready;
    sampled_elem_ready <= elem_ready;
    sampled_res_valid <= res_valid;
    sampled_res_value <= res_value;
    sampled_res_tag <= res_tag;
    sampled_res_flags <= res_flags;
    sampled_awready <= s_axi_awready;
    sampled_wready <= s_axi_wready;
    sampled_bvalid <= s_axi_bvalid;
    sampled_bresp <= s_axi_bresp;
    sampled_arready <= s_axi_arready;
    sampled_rvalid <= s_axi_rvalid;
    sampled_rdata <= s_axi_rdata;
    sampled_rresp <= s_axi_rresp;
    sampled_irq <= irq;
  end

  // Monitors and drivers, in a fixed order at every rising edge
  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (edge_count >= WATCHDOG_CYCLES) begin
      abort($sformatf("watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES));
    end
    if (is_register_edge(edge_count)) begin
      monitor_registers();
    end
    monitor_core();
    drive_commands();
    drive_elements();
    drive_result_ready();
  end

  // Core domain monitor
  function automatic void monitor_core();
    bit command_handshake;
    bit beat_handshake;
    bit result_handshake;
    int serial;
    issued_t record;
    owed_t owed;
    command_t command;
    string message;
    int due_edge;

    command_handshake = cmd_valid && sampled_cmd_ready;
    beat_handshake = elem_valid && sampled_elem_ready;
    result_handshake = sampled_res_valid && res_ready;
    command_taken_now = 1'b0;
    beat_taken_now = 1'b0;

    // Ports closed from the first edge that samples rst_n low until the pipelined reset is gone
    if (judging && core_reset_first_edge >= 0 && edge_count > core_reset_first_edge
        && edge_count <= core_reset_last_edge + CORE_QUIET_EDGES) begin
      if (sampled_cmd_ready) fail("cmd_ready is high while rst_n or its pipelined copy holds the unit in reset");
      if (sampled_elem_ready) fail("elem_ready is high while rst_n or its pipelined copy holds the unit in reset");
      if (sampled_res_valid) fail("res_valid is high while rst_n or its pipelined copy holds the unit in reset");
    end

    if (!rst_n) begin
      if (!core_reset_active) begin
        core_reset_first_edge = edge_count;
        core_reset_count++;
        if (command_handshake) commands_at_reset_edge++;
        if (beat_handshake) beats_at_reset_edge++;
        if (judging) begin
          message = $sformatf("rst_n sampled low: %0d results, %0d beats and %0d unsent commands abandoned",
                              expected_results.size(), owed_beats.size(), command_source.size() + (command_current >= 0 ? 1 : 0));
          if (command_handshake) message = {message, ", a command handshake at this edge dropped"};
          if (beat_handshake) message = {message, ", a beat handshake at this edge dropped"};
          if (result_handshake) message = {message, ", a result handshake at this edge dropped"};
          note(message);
        end
      end
      core_reset_active = 1'b1;
      core_reset_last_edge = edge_count;
      abandoned_results += expected_results.size();
      expected_results.delete();
      owed_beats.delete();
      started_open = 0;
      last_beat_edge_any = -100;
      result_hold = 1'b0;
      stray_reported = 1'b0;
      last_result_edge = -100;
      ready_rise_pending = 1'b0;
      return;
    end

    if (core_reset_active) begin
      core_reset_active = 1'b0;
      ready_rise_pending = 1'b1;
    end

    // cmd_ready rises at a fixed edge after the reset when the unit is enabled
    if (ready_rise_pending && edge_count == core_reset_last_edge + CORE_QUIET_EDGES + 1) begin
      ready_rise_pending = 1'b0;
      if (sampled_cmd_ready) begin
        ready_rise_edge = edge_count - 1;
        if (judging) begin
          note($sformatf("cmd_ready high from edge %0d, %0d edges after the last edge that sampled rst_n low",
                         ready_rise_edge, ready_rise_edge - core_reset_last_edge));
        end
      end else if (judging && ctrl_model[0] && command_block_edge < 0) begin
        fail($sformatf("cmd_ready is still low %0d edges after the last edge that sampled rst_n low, with CTRL.ENABLE at 1",
                       CORE_QUIET_EDGES));
      end
    end

    // Command queue closed while CTRL.ENABLE is 0
    if (judging && command_block_edge >= 0 && edge_count >= command_block_edge) begin
      if (sampled_cmd_ready) begin
        fail($sformatf("cmd_ready is high with CTRL.ENABLE at 0 (low expected from edge %0d)", command_block_edge));
      end
    end

    // elem_ready only for beats owed, and never during the fold
    if (judging && sampled_elem_ready && owed_beats.size() == 0) begin
      fail("elem_ready is high although no command taken owes a beat");
    end
    if (judging && sampled_elem_ready && edge_count > last_beat_edge_any && edge_count <= last_beat_edge_any + FOLD_EDGES) begin
      fail($sformatf("elem_ready is high at edge %0d, %0d edges after the last beat of a reduction",
                     edge_count, edge_count - last_beat_edge_any));
    end

    // Result held while res_ready is low
    if (judging && result_hold) begin
      if (!sampled_res_valid) begin
        fail("res_valid fell without a result handshake");
      end else if (sampled_res_value != held_value || sampled_res_tag != held_tag || sampled_res_flags != held_flags) begin
        fail("the result changed while res_valid was high and res_ready low");
      end
    end

    // A result is shown from T+38, or later only while an earlier result still waits
    if (sampled_res_valid && expected_results.size() > 0 && issued[expected_results[0]].load_edge < 0) begin
      serial = expected_results[0];
      issued[serial].load_edge = edge_count - 1;
      due_edge = issued[serial].last_beat_edge + RESULT_LOAD_EDGES;
      if (commands[issued[serial].command].beats == 0) due_edge = issued[serial].accept_edge + RESULT_LOAD_EDGES + 1;
      if (judging && issued[serial].load_edge < due_edge) begin
        fail($sformatf("result %0d (%s) shown from edge %0d, before edge %0d", serial, command_text(issued[serial].command),
                       issued[serial].load_edge, due_edge));
      end
      if (judging && commands[issued[serial].command].beats > 0 && last_result_edge < due_edge
          && issued[serial].load_edge != due_edge) begin
        fail($sformatf("result %0d (%s) shown from T+%0d with no earlier result waiting, expected T+%0d", serial,
                       command_text(issued[serial].command), issued[serial].load_edge - issued[serial].last_beat_edge,
                       RESULT_LOAD_EDGES));
      end
    end
    // Result against the oldest command outstanding
    if (judging && sampled_res_valid) begin
      if (expected_results.size() == 0) begin
        if (!stray_reported) begin
          fail($sformatf("res_valid is high with no command outstanding (value %016h, tag %02h, flags %s)",
                         sampled_res_value, sampled_res_tag, flag_text(sampled_res_flags)));
        end
        stray_reported = 1'b1;
      end else begin
        serial = expected_results[0];
        command = commands[issued[serial].command];
        if (!issued[serial].mismatch
            && (sampled_res_value != command.value || sampled_res_tag != command.tag || sampled_res_flags != command.flags)) begin
          issued[serial].mismatch = 1'b1;
          fail($sformatf("result %0d (%s): value %016h tag %02h flags %s, expected value %016h tag %02h flags %s",
                         serial, command_text(issued[serial].command), sampled_res_value, sampled_res_tag,
                         flag_text(sampled_res_flags), command.value, command.tag, flag_text(command.flags)));
        end
      end
    end
    if (result_handshake && expected_results.size() > 0) begin
      serial = expected_results.pop_front();
      issued[serial].result_edge = edge_count;
      last_result_edge = edge_count;
      if (!issued[serial].mismatch) begin
        results_received++;
        result_flags_seen |= commands[issued[serial].command].flags;
      end
      if (commands[issued[serial].command].beats > 0) begin
        started_open--;
      end
    end
    result_hold = sampled_res_valid && !res_ready;
    held_value = sampled_res_value;
    held_tag = sampled_res_tag;
    held_flags = sampled_res_flags;

    // Beats
    if (beat_handshake) begin
      beat_taken_now = 1'b1;
      if (owed_beats.size() == 0) begin
        fail("a beat was taken although none was offered");
      end else begin
        owed = owed_beats.pop_front();
        serial = owed.serial;
        if (owed.beat == 0) begin
          issued[serial].first_beat_edge = edge_count;
          started_open++;
          if (started_open > started_open_max) started_open_max = started_open;
          if (judging && started_open > RESULT_SLOTS) begin
            fail($sformatf("a reduction started while %0d were in flight or held; it may start only below %0d",
                           started_open - 1, RESULT_SLOTS));
          end
        end
        issued[serial].beats_taken++;
        if (owed.beat == commands[issued[serial].command].beats - 1) begin
          issued[serial].last_beat_edge = edge_count;
          last_beat_edge_any = edge_count;
        end
      end
    end

    // Commands
    if (command_handshake) begin
      command_taken_now = 1'b1;
      serial = issued.size();
      record.command = command_current;
      record.accept_edge = edge_count;
      record.first_beat_edge = -1;
      record.last_beat_edge = -1;
      record.beats_taken = 0;
      record.result_edge = -1;
      record.load_edge = -1;
      record.mismatch = 1'b0;
      issued.push_back(record);
      expected_results.push_back(serial);
      for (int b = 0; b < commands[command_current].beats; b++) begin
        owed.serial = serial;
        owed.beat = b;
        owed_beats.push_back(owed);
      end
      if (judging && command_block_edge >= 0 && edge_count >= command_block_edge) begin
        fail($sformatf("command %s taken with CTRL.ENABLE at 0", command_text(command_current)));
      end
    end
  endfunction

  // Register domain monitor, at the rising edges of reg_clk
  function automatic void monitor_registers();
    bit address_handshake;
    bit data_handshake;
    bit read_handshake;
    bit response_handshake;
    bit read_data_handshake;
    write_t write;
    read_t read;
    logic [35:0] payload;
    logic [1:0] expected_response;
    logic [31:0] expected_data;

    address_handshake = s_axi_awvalid && sampled_awready;
    data_handshake = s_axi_wvalid && sampled_wready;
    read_handshake = s_axi_arvalid && sampled_arready;
    response_handshake = sampled_bvalid && s_axi_bready;
    read_data_handshake = sampled_rvalid && s_axi_rready;

    // Channels closed from the first edge that samples reg_rst_n low
    if (judging && register_reset_first_edge >= 0 && edge_count > register_reset_first_edge
        && edge_count <= register_reset_last_edge + REGISTER_QUIET_EDGES) begin
      if (sampled_awready || sampled_wready || sampled_arready) begin
        fail("an AXI4-Lite ready is high while reg_rst_n or its registered copy holds the registers in reset");
      end
      if (sampled_bvalid || sampled_rvalid) begin
        fail("an AXI4-Lite response is valid while reg_rst_n or its registered copy holds the registers in reset");
      end
      if (sampled_irq && edge_count >= register_reset_first_edge + 4) begin
        fail("irq is high while the registers are in reset");
      end
    end

    if (!reg_rst_n) begin
      if (!register_reset_active) begin
        register_reset_first_edge = edge_count;
        if (address_handshake && data_handshake) writes_at_reset_edge++;
        if (judging && (address_handshake || data_handshake)) begin
          note("reg_rst_n sampled low, a write handshake at this edge dropped");
        end else if (judging) begin
          note("reg_rst_n sampled low");
        end
        // CTRL.ENABLE falls at the next reg_clk edge
        command_block_edge = edge_count + 4;
      end
      register_reset_active = 1'b1;
      register_reset_last_edge = edge_count;
      write_addresses.delete();
      write_payloads.delete();
      writes_held.delete();
      reads_held.delete();
      ctrl_model = '0;
      write_response_hold = 1'b0;
      read_response_hold = 1'b0;
      previous_bvalid = 1'b0;
      address_pending = 1'b0;
      data_pending = 1'b0;
      read_pending = 1'b0;
      return;
    end

    if (register_reset_active) begin
      register_reset_active = 1'b0;
    end

    // Readies back at a fixed edge after the reset
    if (judging && edge_count == register_reset_last_edge + REGISTER_QUIET_EDGES + 2) begin
      if (!(sampled_awready && sampled_wready && sampled_arready)) begin
        fail("the AXI4-Lite readies are not all high two reg_clk edges after the reset ends");
      end
    end

    // Each ready is low while its channel holds a request or owes a response, and high otherwise
    if (judging && edge_count >= register_reset_last_edge + REGISTER_QUIET_EDGES + 2) begin
      if (sampled_awready && address_pending) fail("s_axi_awready is high while a write address is held or its response is pending");
      if (!sampled_awready && !address_pending) fail("s_axi_awready is low with no write address held and no response pending");
      if (sampled_wready && data_pending) fail("s_axi_wready is high while write data is held or its response is pending");
      if (!sampled_wready && !data_pending) fail("s_axi_wready is low with no write data held and no response pending");
      if (sampled_arready && read_pending) fail("s_axi_arready is high while a read response is pending");
      if (!sampled_arready && !read_pending) fail("s_axi_arready is low with no read response pending");
    end

    // Responses held until their handshakes
    if (judging && write_response_hold && (!sampled_bvalid || sampled_bresp != held_bresp)) begin
      fail("s_axi_bvalid or s_axi_bresp changed before the response handshake");
    end
    if (judging && read_response_hold && (!sampled_rvalid || sampled_rdata != held_rdata || sampled_rresp != held_rresp)) begin
      fail("s_axi_rvalid, s_axi_rdata or s_axi_rresp changed before the read data handshake");
    end

    // Write effect and its response
    if (writes_held.size() > 0 && edge_count == writes_held[0].held_edge + 2 && judging && sampled_bvalid && !previous_bvalid) begin
      fail("s_axi_bvalid rose at the edge that took the write, one edge early");
    end
    if (writes_held.size() > 0 && edge_count == writes_held[0].held_edge + 4 && !sampled_bvalid && judging) begin
      fail("s_axi_bvalid is not high from the edge after the write address and data were both taken");
    end
    if (sampled_bvalid && !previous_bvalid) begin
      if (writes_held.size() == 0) begin
        if (judging) fail("s_axi_bvalid rose with no write outstanding");
      end else begin
        write = writes_held.pop_front();
        write_effect_edge = edge_count - 2;
        expected_response = (write.address[7:2] <= 6'd2) ? OKAY : SLVERR;
        if (judging && sampled_bresp != expected_response) begin
          fail($sformatf("write to %02h: response %02b, expected %02b", write.address, sampled_bresp, expected_response));
        end
        if (write.address[7:2] == 6'd0 && write.strobe[0]) begin
          ctrl_model = write.data & CTRL_FIELDS;
          command_block_edge = ctrl_model[0] ? -1 : write_effect_edge + 2;
        end
      end
    end
    previous_bvalid = sampled_bvalid && !response_handshake;
    write_response_hold = sampled_bvalid && !s_axi_bready;
    held_bresp = sampled_bresp;

    // Read data against the register model
    if (reads_held.size() > 0 && judging && !sampled_rvalid && edge_count == reads_held[0].handshake_edge + 2) begin
      fail("s_axi_rvalid is not high from the edge of the read address handshake");
    end
    if (read_data_handshake) begin
      if (reads_held.size() == 0) begin
        if (judging) fail("read data handed over with no read outstanding");
      end else begin
        read = reads_held.pop_front();
        expected_response = (read.address[7:2] <= 6'd2) ? OKAY : SLVERR;
        if (judging && sampled_rresp != expected_response) begin
          fail($sformatf("read of %02h: response %02b, expected %02b", read.address, sampled_rresp, expected_response));
        end
        case (read.address[7:2])
          6'd0: expected_data = ctrl_model;
          6'd1: expected_data = sampled_rdata & 32'h7;
          6'd2: expected_data = INFO_VALUE;
          default: expected_data = '0;
        endcase
        if (judging && sampled_rdata != expected_data) begin
          fail($sformatf("read of %02h returned %08h, expected %08h", read.address, sampled_rdata, expected_data));
        end
      end
    end
    read_response_hold = sampled_rvalid && !s_axi_rready;
    held_rdata = sampled_rdata;
    held_rresp = sampled_rresp;

    // Requests
    if (response_handshake) begin
      address_pending = 1'b0;
      data_pending = 1'b0;
    end
    if (read_data_handshake) begin
      read_pending = 1'b0;
    end
    if (address_handshake) begin
      address_pending = 1'b1;
      write_addresses.push_back(s_axi_awaddr);
    end
    if (data_handshake) begin
      data_pending = 1'b1;
      write_payloads.push_back({s_axi_wstrb, s_axi_wdata});
    end
    while (write_addresses.size() > 0 && write_payloads.size() > 0) begin
      payload = write_payloads.pop_front();
      write.address = write_addresses.pop_front();
      write.data = payload[31:0];
      write.strobe = payload[35:32];
      write.held_edge = edge_count;
      writes_held.push_back(write);
    end
    if (read_handshake) begin
      read_pending = 1'b1;
      read.address = s_axi_araddr;
      read.handshake_edge = edge_count;
      reads_held.push_back(read);
    end

    // irq
    if (sampled_irq && !previous_irq) irq_rise_edge = edge_count - 2;
    if (!sampled_irq && previous_irq) irq_fall_edge = edge_count - 2;
    if (!sampled_irq) irq_low_samples++;
    previous_irq = sampled_irq;
  endfunction

  // Command sender, reset with rst_n like the issue logic
  function automatic void drive_commands();
    command_t command;
    if (!rst_n) begin
      command_source.delete();
      command_current = -1;
      command_gap = 0;
    end else begin
      if (command_taken_now) begin
        command_current = -1;
        command_gap = (command_gap_max > 0) ? $urandom_range(command_gap_max, 0) : 0;
      end
      if (command_current < 0) begin
        if (command_gap > 0) begin
          command_gap--;
        end else if (command_source.size() > 0) begin
          command_current = command_source.pop_front();
        end
      end
    end
    if (command_current >= 0) begin
      command = commands[command_current];
      next_cmd_valid = 1'b1;
      next_cmd_length = 9'(command.length);
      next_cmd_scalar = command.scalar;
      next_cmd_tag = command.tag;
    end else begin
      next_cmd_valid = 1'b0;
      next_cmd_length = 9'($urandom);
      next_cmd_scalar = {$urandom, $urandom};
      next_cmd_tag = 8'($urandom);
    end
  endfunction

  // Element sender, reset with rst_n like the register file
  function automatic void drive_elements();
    logic [BEAT_BITS-1:0] beat;
    owed_t owed;
    if (!rst_n) begin
      beat_presented = 1'b0;
    end else begin
      if (beat_taken_now) begin
        beat_presented = 1'b0;
      end
      if (!beat_presented && owed_beats.size() > 0) begin
        if (bubble_percent == 0 || $urandom_range(99, 0) >= bubble_percent) begin
          beat_presented = 1'b1;
        end
      end
    end
    if (beat_presented) begin
      owed = owed_beats[0];
      beat = beat_table[commands[issued[owed.serial].command].beat_base + owed.beat];
      next_elem_valid = 1'b1;
      next_elem_data = beat[DATA_BITS-1:0];
      next_elem_mask = beat[BEAT_BITS-1:DATA_BITS];
    end else begin
      next_elem_valid = 1'b0;
      next_elem_data = {LANES{$urandom, $urandom}};
      next_elem_mask = LANES'($urandom);
    end
  endfunction

  // Result consumer
  function automatic void drive_result_ready();
    case (ready_mode)
      READY_HIGH: next_res_ready = 1'b1;
      READY_LOW: next_res_ready = 1'b0;
      default: begin
        if (ready_phase_left == 0) begin
          ready_phase = $urandom_range(2, 0);
          case (ready_phase)
            0: ready_phase_left = $urandom_range(150, 20);
            1: ready_phase_left = $urandom_range(500, 200);
            default: ready_phase_left = $urandom_range(80, 20);
          endcase
        end
        ready_phase_left--;
        case (ready_phase)
          0: next_res_ready = 1'b1;
          1: next_res_ready = 1'b0;
          default: next_res_ready = 1'($urandom);
        endcase
      end
    endcase
  endfunction

  // Waits, at falling edges of clk
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait for the falling edge of clk before the next rising edge of reg_clk
  task automatic register_cycle();
    do @(negedge clk); while (is_register_edge(edge_count));
  endtask

  function automatic bit traffic_done();
    return command_source.size() == 0 && command_current < 0 && owed_beats.size() == 0 && expected_results.size() == 0;
  endfunction

  task automatic wait_done(input int limit, input string what);
    int start;
    start = edge_count;
    while (!traffic_done()) begin
      @(negedge clk);
      if (edge_count - start > limit) begin
        abort($sformatf("%s: not done after %0d cycles (%0d commands unsent, %0d beats owed, %0d results outstanding)",
                        what, limit, command_source.size() + (command_current >= 0 ? 1 : 0), owed_beats.size(),
                        expected_results.size()));
      end
    end
  endtask

  task automatic wait_beats(input int serial, input int beats, input int limit);
    int start;
    start = edge_count;
    while (issued.size() <= serial || issued[serial].beats_taken < beats) begin
      @(negedge clk);
      if (edge_count - start > limit) begin
        abort($sformatf("command %0d did not reach beat %0d within %0d cycles", serial, beats, limit));
      end
    end
  endtask

  task automatic wait_taken(input int serial, input int limit);
    int start;
    start = edge_count;
    while (issued.size() <= serial) begin
      @(negedge clk);
      if (edge_count - start > limit) begin
        abort($sformatf("command %0d was not taken within %0d cycles", serial, limit));
      end
    end
  endtask

  task automatic send(input int index);
    command_source.push_back(index);
  endtask

  // AXI4-Lite channels, each started at the falling edge before a reg_clk edge
  task automatic axi_address_write(input logic [7:0] address);
    int waited;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    waited = 0;
    while (!s_axi_awready) begin
      register_cycle();
      waited++;
      if (waited > 200) abort("s_axi_awready stays low");
    end
    axi_aw_edge = edge_count + 1;
    register_cycle();
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 8'($urandom);
  endtask

  task automatic axi_data_write(input logic [31:0] data, input logic [3:0] strobe);
    int waited;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while (!s_axi_wready) begin
      register_cycle();
      waited++;
      if (waited > 200) abort("s_axi_wready stays low");
    end
    axi_w_edge = edge_count + 1;
    register_cycle();
    s_axi_wvalid = 1'b0;
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'($urandom);
  endtask

  task automatic axi_write_response(input int hold, output logic [1:0] response);
    int waited;
    int held;
    waited = 0;
    held = 0;
    forever begin
      if (s_axi_bvalid && held >= hold) begin
        s_axi_bready = 1'b1;
        response = s_axi_bresp;
        register_cycle();
        s_axi_bready = 1'b0;
        break;
      end
      if (s_axi_bvalid) held++;
      register_cycle();
      waited++;
      if (waited > 200) abort("no write response");
    end
  endtask

  task automatic axi_address_read(input logic [7:0] address);
    int waited;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (!s_axi_arready) begin
      register_cycle();
      waited++;
      if (waited > 200) abort("s_axi_arready stays low");
    end
    axi_ar_edge = edge_count + 1;
    register_cycle();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 8'($urandom);
  endtask

  task automatic axi_read_data(input int hold, output logic [31:0] data, output logic [1:0] response);
    int waited;
    int held;
    waited = 0;
    held = 0;
    forever begin
      if (s_axi_rvalid && held >= hold) begin
        s_axi_rready = 1'b1;
        data = s_axi_rdata;
        response = s_axi_rresp;
        register_cycle();
        s_axi_rready = 1'b0;
        break;
      end
      if (s_axi_rvalid) held++;
      register_cycle();
      waited++;
      if (waited > 200) abort("no read data");
    end
  endtask

  // One master process serves every access, so its code exists once
  task automatic axi_access(input bit write, input bit read, input logic [7:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input int address_delay, input int data_delay, input int hold,
                            input bit immediate);
    access_write = write;
    access_read = read;
    access_address = address;
    access_data = data;
    access_strobe = strobe;
    access_address_delay = address_delay;
    access_data_delay = data_delay;
    access_hold = hold;
    access_immediate = immediate;
    accesses_requested++;
    wait (accesses_done == accesses_requested);
  endtask

  initial begin
    forever begin
      wait (accesses_requested != accesses_done);
      if (!access_immediate) register_cycle();
      fork
        if (access_write) begin
          repeat (access_address_delay) register_cycle();
          axi_address_write(access_address);
        end
        if (access_write) begin
          repeat (access_data_delay) register_cycle();
          axi_data_write(access_data, access_strobe);
        end
        if (access_read) begin
          axi_address_read(access_address);
        end
      join
      fork
        if (access_write) begin
          axi_write_response(access_hold, access_write_response);
        end
        if (access_read) begin
          axi_read_data(access_hold, access_read_data, access_read_response);
        end
      join
      accesses_done++;
    end
  end

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    axi_access(1'b1, 1'b0, address, data, strobe, 0, 0, 0, 1'b0);
    response = access_write_response;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_access(1'b0, 1'b1, address, 32'd0, 4'h0, 0, 0, 0, 1'b0);
    data = access_read_data;
    response = access_read_response;
  endtask

  function automatic logic [1:0] response_for(input logic [7:0] address);
    return (address[7:2] <= 6'd2) ? OKAY : SLVERR;
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response != response_for(address)) begin
      fail($sformatf("write of %08h to %02h: response %02b, expected %02b", data, address, response, response_for(address)));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != response_for(address)) begin
      fail($sformatf("read of %02h: response %02b, expected %02b", address, response, response_for(address)));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    read_register(address, data);
    if (data != expected) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h", label, address, data, expected));
    end else begin
      note($sformatf("%s: register %02h reads %08h", label, address, data));
    end
  endtask

  task automatic expect_irq(input logic level, input string label);
    register_cycle();
    register_cycle();
    if (irq !== level) begin
      fail($sformatf("%s: irq is %b, expected %b", label, irq, level));
    end
  endtask

  task automatic expect_flags(input logic [2:0] flags, input string label);
    expect_register(ADDRESS_FLAGS, {29'd0, flags}, label);
  endtask

  // Both resets low, then the unit enabled
  task automatic start_run(input bit enable);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    cycles(4);
    judging = 1'b1;
    cycles(4);
    register_cycle();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    cycles(8);
    if (enable) write_register(ADDRESS_CTRL, CTRL_ENABLE);
    note($sformatf("%s: out of reset, CTRL.ENABLE %b", test_name, enable));
  endtask

  // Hold rst_n low for a number of edges, starting at a falling edge
  task automatic hold_core_reset(input int edges, input bit check_irq, input logic irq_level);
    rst_n = 1'b0;
    repeat (edges) begin
      @(negedge clk);
      if (check_irq && irq !== irq_level) fail($sformatf("irq changed to %b while rst_n was low", irq));
    end
    rst_n = 1'b1;
  endtask

  // Sustained workload
  task automatic test_workload();
    int first;
    int count;
    int base;
    int issue_cycles;
    int result_interval;
    int latency_cycles;
    int pairs;
    int interval;
    first = set_first["workload"];
    count = set_count["workload"];
    start_run(1'b1);
    base = issued.size();
    note($sformatf("workload: %0d reductions back to back, elem_valid high whenever a beat is owed, res_ready high", count));
    for (int i = 0; i < count; i++) send(first + i);
    wait_done(200 * count + 1000, "workload");

    // Steady state from the third reduction on
    issue_cycles = 0;
    result_interval = 0;
    latency_cycles = 0;
    pairs = 0;
    for (int serial = base; serial < base + count; serial++) begin
      if (result_latency(serial) > latency_cycles) latency_cycles = result_latency(serial);
      if (serial >= base + 2 && commands[issued[serial - 1].command].length == 256 && commands[issued[serial].command].beats > 0) begin
        interval = issued[serial].first_beat_edge - issued[serial - 1].first_beat_edge;
        if (interval > issue_cycles) issue_cycles = interval;
        interval = issued[serial].result_edge - issued[serial - 1].result_edge;
        if (interval > result_interval) result_interval = interval;
        pairs++;
      end
    end
    if (pairs == 0) abort("the workload set holds no three consecutive 256-element reductions");
    note($sformatf("workload: %0d intervals measured, first beats every %0d cycles at most, results every %0d cycles at most",
                   pairs, issue_cycles, result_interval));
    $display("FIGURE issue_cycles %0d", issue_cycles);
    $display("FIGURE latency_cycles %0d", latency_cycles);
    if (issue_cycles > ISSUE_LIMIT) fail($sformatf("issue interval %0d cycles exceeds %0d", issue_cycles, ISSUE_LIMIT));
    if (latency_cycles > LATENCY_LIMIT) fail($sformatf("latency %0d cycles exceeds %0d", latency_cycles, LATENCY_LIMIT));
    if (results_received != count) fail($sformatf("%0d results correct out of %0d", results_received, count));
    expect_flags(result_flags_seen, "workload: FLAGS holds the OR of the result flags");
    if (irq !== 1'b0) fail("irq is high with every interrupt disabled");
  endtask

  // Random set under bubbles, gaps and back-pressure
  task automatic test_random();
    int first;
    int count;
    first = set_first["random"];
    count = set_count["random"];
    start_run(1'b1);
    bubble_percent = 25;
    command_gap_max = 12;
    ready_mode = READY_RANDOM;
    note($sformatf("random: seed %0d, %0d commands sent twice, 25%% bubbles, command gaps up to 12 cycles, res_ready low for up to 500 cycles",
                   seed, count));
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < count; i++) send(first + i);
    end
    wait_done(150000, "random");
    ready_mode = READY_HIGH;
    note($sformatf("random: %0d results in order, at most %0d reductions in flight or held", results_received, started_open_max));
    if (results_received != 2 * count) fail($sformatf("%0d results correct out of %0d", results_received, 2 * count));
    if (started_open_max < RESULT_SLOTS) begin
      fail($sformatf("back-pressure never filled the result FIFO (at most %0d reductions held)", started_open_max));
    end
    expect_flags(result_flags_seen, "random: FLAGS holds the OR of the result flags");
  endtask

  // Lengths at the lane boundaries, alone and back to back
  task automatic test_lengths();
    int first;
    int count;
    int serial;
    int latency;
    int required[6];
    first = set_first["lengths"];
    count = set_count["lengths"];
    required = '{0, 1, LANES - 1, LANES, 255, 256};
    foreach (required[i]) begin
      if (find_command(first, count, required[i], required[i]) < 0) begin
        fail($sformatf("the lengths set has no command of length %0d", required[i]));
      end
    end
    start_run(1'b1);
    note("lengths: each command alone");
    for (int i = 0; i < count; i++) begin
      serial = issued.size();
      send(first + i);
      wait_done(2000, "lengths");
      latency = result_latency(serial);
      if (commands[first + i].beats == 0) begin
        note($sformatf("lengths: %s, latency %0d cycles from the command handshake", command_text(first + i), latency));
      end else begin
        note($sformatf("lengths: %s, latency %0d cycles from the last element handshake", command_text(first + i), latency));
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("%s: latency %0d cycles exceeds %0d", command_text(first + i), latency, LATENCY_LIMIT));
      end
    end
    note("lengths: all commands back to back");
    for (int i = 0; i < count; i++) send(first + i);
    wait_done(200 * count + 1000, "lengths");
    if (results_received != 2 * count) fail($sformatf("%0d results correct out of %0d", results_received, 2 * count));
    expect_flags(result_flags_seen, "lengths: FLAGS holds the OR of the result flags");
  endtask

  // Special operands
  task automatic test_directed();
    int first;
    int count;
    first = set_first["directed"];
    count = set_count["directed"];
    start_run(1'b1);
    note("directed: back to back, res_ready high");
    for (int i = 0; i < count; i++) send(first + i);
    wait_done(200 * count + 1000, "directed");
    note("directed: with bubbles, gaps and back-pressure");
    bubble_percent = 30;
    command_gap_max = 6;
    ready_mode = READY_RANDOM;
    for (int i = 0; i < count; i++) send(first + i);
    wait_done(200 * count + 20000, "directed");
    ready_mode = READY_HIGH;
    if (results_received != 2 * count) fail($sformatf("%0d results correct out of %0d", results_received, 2 * count));
    expect_flags(result_flags_seen, "directed: FLAGS holds the OR of the result flags");
  endtask

  // rst_n alone in mid-traffic
  task automatic reset_registers_kept(input logic [31:0] ctrl_before, input logic [31:0] flags_before,
                                      input logic [2:0] flags_possible, input string label);
    logic [31:0] ctrl_after;
    logic [31:0] flags_after;
    read_register(ADDRESS_CTRL, ctrl_after);
    read_register(ADDRESS_FLAGS, flags_after);
    if (ctrl_after != ctrl_before) fail($sformatf("%s: CTRL %08h before rst_n, %08h after", label, ctrl_before, ctrl_after));
    if ((flags_after & flags_before) != flags_before || (flags_after & ~(flags_before | {29'd0, flags_possible})) != 0) begin
      fail($sformatf("%s: FLAGS %08h before rst_n, %08h after", label, flags_before, flags_after));
    end
    note($sformatf("%s: CTRL %08h and FLAGS %08h kept through rst_n", label, ctrl_after, flags_after));
    if (irq !== |(flags_after[2:0] & ctrl_after[6:4])) fail($sformatf("%s: irq is %b after rst_n", label, irq));
  endtask

  task automatic test_reset_mid();
    int workload_first;
    int workload_count;
    int random_first;
    int random_count;
    int serial;
    int next_random;
    logic [31:0] ctrl_before;
    logic [31:0] flags_before;
    logic [2:0] flags_possible;
    logic irq_level;
    workload_first = set_first["workload"];
    workload_count = set_count["workload"];
    random_first = set_first["random"];
    random_count = set_count["random"];
    start_run(1'b1);
    write_register(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IE_NX | CTRL_IE_OF | CTRL_IE_NV);
    send(workload_first);
    send(workload_first + 1);
    wait_done(1000, "reset_mid: first commands");
    next_random = random_first;

    // Reset after 6 of 16 beats, with more commands queued
    read_register(ADDRESS_CTRL, ctrl_before);
    read_register(ADDRESS_FLAGS, flags_before);
    irq_level = |(flags_before[2:0] & ctrl_before[6:4]);
    note($sformatf("reset_mid: CTRL %08h, FLAGS %08h, irq %b before the resets", ctrl_before, flags_before, irq_level));
    serial = issued.size();
    for (int i = 0; i < 4; i++) send(workload_first + (i % workload_count));
    wait_beats(serial, 6, 500);
    note("reset_mid: rst_n low for 5 cycles after beat 6 of 16");
    hold_core_reset(5, 1'b1, irq_level);
    cycles(8);
    reset_registers_kept(ctrl_before, flags_before, 3'b000, "reset_mid mid-beats");
    for (int i = 0; i < 10; i++) send(random_first + (i % random_count));
    wait_done(5000, "reset_mid: commands after the reset in the beats");

    // Reset while the sums are in the tree
    read_register(ADDRESS_FLAGS, flags_before);
    irq_level = |(flags_before[2:0] & ctrl_before[6:4]);
    serial = issued.size();
    send(workload_first);
    send(workload_first + 1);
    wait_beats(serial, 16, 500);
    cycles(20);
    note("reset_mid: rst_n low for 3 cycles while the first reduction is in the tree and the second takes beats");
    hold_core_reset(3, 1'b1, irq_level);
    cycles(8);
    reset_registers_kept(ctrl_before, flags_before, 3'b000, "reset_mid in the tree");
    for (int i = 10; i < 20; i++) send(random_first + (i % random_count));
    wait_done(5000, "reset_mid: commands after the reset in the tree");

    // Reset with results held in the FIFO
    ready_mode = READY_LOW;
    serial = issued.size();
    for (int i = 0; i < 6; i++) send(workload_first + (i % workload_count));
    wait_beats(serial + 5, 16, 2000);
    cycles(RESULT_LOAD_EDGES + 6);
    read_register(ADDRESS_FLAGS, flags_before);
    irq_level = |(flags_before[2:0] & ctrl_before[6:4]);
    note($sformatf("reset_mid: rst_n low for 4 cycles with %0d results held and res_ready low", expected_results.size()));
    hold_core_reset(4, 1'b1, irq_level);
    cycles(2);
    ready_mode = READY_HIGH;
    cycles(80);
    reset_registers_kept(ctrl_before, flags_before, 3'b000, "reset_mid with results held");
    for (int i = 20; i < 30; i++) send(random_first + (i % random_count));
    wait_done(5000, "reset_mid: commands after the reset with results held");

    // Resets at random points of random traffic
    for (int episode = 0; episode < 4; episode++) begin
      read_register(ADDRESS_FLAGS, flags_before);
      flags_possible = '0;
      bubble_percent = 20;
      command_gap_max = 5;
      ready_mode = READY_RANDOM;
      ready_phase_left = 0;
      for (int i = 0; i < 20; i++) begin
        send(next_random);
        flags_possible |= commands[next_random].flags;
        next_random = (next_random + 1 - random_first) % random_count + random_first;
      end
      cycles($urandom_range(400, 60));
      note($sformatf("reset_mid: episode %0d, rst_n low with %0d results outstanding", episode, expected_results.size()));
      hold_core_reset($urandom_range(6, 1), 1'b0, 1'b0);
      ready_mode = READY_HIGH;
      bubble_percent = 0;
      command_gap_max = 0;
      cycles(8);
      reset_registers_kept(ctrl_before, flags_before, flags_possible, $sformatf("reset_mid episode %0d", episode));
      for (int i = 0; i < 8; i++) begin
        send(next_random);
        next_random = (next_random + 1 - random_first) % random_count + random_first;
      end
      wait_done(5000, "reset_mid: commands after a random reset");
    end
    if (core_reset_count < 8) fail($sformatf("only %0d resets were applied", core_reset_count));
  endtask

  // Exactly eight reductions start while res_ready is low, and four more commands wait in the queue
  task automatic credit_check(input int short_commands[$], input string label);
    int serial;
    int started;
    int start;
    wait_done(3000, {label, ": before the credit check"});
    ready_mode = READY_LOW;
    serial = issued.size();
    for (int i = 0; i <= RESULT_SLOTS + COMMAND_SLOTS; i++) send(short_commands[i % short_commands.size()]);
    start = edge_count;
    do begin
      @(negedge clk);
      started = 0;
      for (int s = serial; s < issued.size(); s++) begin
        if (issued[s].beats_taken > 0) started++;
      end
    end while (started < RESULT_SLOTS && edge_count - start < 400);
    cycles(RESULT_LOAD_EDGES + 20);
    started = 0;
    for (int s = serial; s < issued.size(); s++) begin
      if (issued[s].beats_taken > 0) started++;
    end
    if (started != RESULT_SLOTS) begin
      fail($sformatf("%s: %0d reductions started while res_ready was low, expected %0d", label, started, RESULT_SLOTS));
    end
    if (issued.size() - serial != RESULT_SLOTS + COMMAND_SLOTS) begin
      fail($sformatf("%s: %0d commands taken while %0d reductions were held, expected %0d", label, issued.size() - serial,
                     started, RESULT_SLOTS + COMMAND_SLOTS));
    end
    ready_mode = READY_HIGH;
    wait_done(3000, {label, ": after the credit check"});
  endtask

  // One-cycle rst_n pulses over a reduction's life
  task automatic test_reset_pulse();
    int workload_first;
    int workload_count;
    int random_first;
    int random_count;
    int long_command;
    int short_command;
    int short_commands[$];
    int serial;
    int span;
    int accept_edge;
    int results_before;
    workload_first = set_first["workload"];
    workload_count = set_count["workload"];
    random_first = set_first["random"];
    random_count = set_count["random"];
    for (int i = random_first; i < random_first + random_count; i++) begin
      if (commands[i].length >= 1 && commands[i].length <= LANES) short_commands.push_back(i);
    end
    if (short_commands.size() == 0) abort("the random set has no command of 1 to 16 elements");
    long_command = find_command(workload_first, workload_count, 256, 256);
    short_command = find_command(random_first, random_count, 17, 32);
    if (long_command < 0 || short_command < 0) abort("no 256-element or 17 to 32-element command");
    start_run(1'b1);
    credit_check(short_commands, "reset_pulse: after the first reset");

    // Span of two commands from the first command handshake to the second result
    serial = issued.size();
    send(long_command);
    send(short_command);
    wait_done(1000, "reset_pulse: span");
    span = issued[serial + 1].result_edge - issued[serial].accept_edge + 2;
    note($sformatf("reset_pulse: %s and %s take %0d cycles; one-cycle rst_n pulse at each of them",
                   command_text(long_command), command_text(short_command), span));

    for (int phase = 0; phase <= span; phase++) begin
      serial = issued.size();
      results_before = results_received;
      send(long_command);
      send(short_command);
      wait_taken(serial, 100);
      accept_edge = issued[serial].accept_edge;
      while (edge_count < accept_edge + phase) @(negedge clk);
      hold_core_reset(1, 1'b0, 1'b0);
      cycles(8);
      if (phase % 8 == 0 || phase == span) begin
        note($sformatf("reset_pulse: pulse sampled at edge %0d, %0d edges after the command handshake, %0d of 2 results before it",
                       core_reset_last_edge, phase + 1, results_received - results_before));
      end
      credit_check(short_commands, $sformatf("reset_pulse: phase %0d", phase));
    end

    // Pulse with results waiting and res_ready low
    ready_mode = READY_LOW;
    serial = issued.size();
    for (int i = 0; i < 6; i++) send(short_commands[i % short_commands.size()]);
    wait_beats(serial + 5, 1, 500);
    cycles(RESULT_LOAD_EDGES + 6);
    note($sformatf("reset_pulse: one-cycle pulse with %0d results held and res_ready low", expected_results.size()));
    hold_core_reset(1, 1'b0, 1'b0);
    cycles(3);
    ready_mode = READY_HIGH;
    cycles(80);
    credit_check(short_commands, "reset_pulse: after the pulse with results held");
    if (core_reset_count != span + 3) fail($sformatf("%0d resets counted, %0d applied", core_reset_count, span + 3));
  endtask

  // Handshakes at the edge that first samples a reset, and accesses right after
  task automatic test_reset_edge();
    int workload_first;
    int workload_count;
    int random_first;
    int random_count;
    int serial;
    int count_before;
    int waited;
    int reset_end;
    logic [31:0] data;
    logic [1:0] response;
    workload_first = set_first["workload"];
    workload_count = set_count["workload"];
    random_first = set_first["random"];
    random_count = set_count["random"];
    if (random_count < 5) abort("reset_edge: the random set has fewer than 5 commands");
    start_run(1'b1);

    // Command at the edge that first samples rst_n low
    count_before = commands_at_reset_edge;
    send(random_first);
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > 100) abort("reset_edge: the command was never offered with cmd_ready high");
    end while (!(next_cmd_valid && cmd_ready));
    note("reset_edge: rst_n low at the edge of a command handshake");
    hold_core_reset(4, 1'b0, 1'b0);
    serial = issued.size();
    send(random_first + 1);
    send(random_first + 2);
    wait_done(2000, "reset_edge: commands after the command reset");
    if (commands_at_reset_edge != count_before + 1) fail("reset_edge: the command handshake did not meet the reset edge");
    if (issued[serial].accept_edge != core_reset_last_edge + CORE_QUIET_EDGES + 1) begin
      fail($sformatf("reset_edge: the first command after rst_n was taken at edge %0d, expected %0d",
                     issued[serial].accept_edge, core_reset_last_edge + CORE_QUIET_EDGES + 1));
    end else begin
      note($sformatf("reset_edge: command offered in the first cycle after rst_n taken at edge %0d", issued[serial].accept_edge));
    end

    // Beat at the edge that first samples rst_n low
    count_before = beats_at_reset_edge;
    serial = issued.size();
    send(workload_first);
    send(workload_first + 1);
    wait_beats(serial, 3, 200);
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > 100) abort("reset_edge: the beat was never offered with elem_ready high");
    end while (!(next_elem_valid && elem_ready));
    note("reset_edge: rst_n low at the edge of a beat handshake");
    hold_core_reset(4, 1'b0, 1'b0);
    serial = issued.size();
    send(workload_first + 2);
    send(random_first + 3);
    wait_done(2000, "reset_edge: commands after the beat reset");
    if (beats_at_reset_edge != count_before + 1) fail("reset_edge: the beat handshake did not meet the reset edge");
    if (issued[serial].accept_edge != core_reset_last_edge + CORE_QUIET_EDGES + 1) begin
      fail($sformatf("reset_edge: the first command after rst_n was taken at edge %0d, expected %0d",
                     issued[serial].accept_edge, core_reset_last_edge + CORE_QUIET_EDGES + 1));
    end

    // Write at the edge that first samples reg_rst_n low, with the master reset too
    write_register(ADDRESS_CTRL, CTRL_FIELDS);
    read_register(ADDRESS_FLAGS, data);
    expect_irq(|data[2:0], "reset_edge: irq before reg_rst_n");
    note($sformatf("reset_edge: CTRL %08h, FLAGS %08h and irq %b before reg_rst_n", CTRL_FIELDS, data, irq));
    count_before = writes_at_reset_edge;
    register_cycle();
    s_axi_awaddr = ADDRESS_CTRL;
    s_axi_wdata = CTRL_IE_NX;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    waited = 0;
    while (!(s_axi_awready && s_axi_wready)) begin
      register_cycle();
      waited++;
      if (waited > 100) abort("reset_edge: the write was never offered with both readies high");
    end
    note("reset_edge: reg_rst_n low at the edge of a write handshake");
    reg_rst_n = 1'b0;
    register_cycle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    repeat (3) register_cycle();
    s_axi_bready = 1'b0;
    reg_rst_n = 1'b1;
    reset_end = edge_count + 1;

    // Read in the first cycle after reg_rst_n
    axi_access(1'b0, 1'b1, ADDRESS_CTRL, 32'd0, 4'h0, 0, 0, 0, 1'b1);
    data = access_read_data;
    response = access_read_response;
    if (writes_at_reset_edge != count_before + 1) fail("reset_edge: the write handshake did not meet the reset edge");
    if (axi_ar_edge != register_reset_last_edge + REGISTER_QUIET_EDGES + 2) begin
      fail($sformatf("reset_edge: the read offered with reg_rst_n high was taken at edge %0d, expected %0d",
                     axi_ar_edge, register_reset_last_edge + REGISTER_QUIET_EDGES + 2));
    end
    if (data != 32'd0 || response != OKAY) begin
      fail($sformatf("reset_edge: CTRL reads %08h (%02b) after reg_rst_n, expected 0", data, response));
    end else begin
      note($sformatf("reset_edge: read offered at edge %0d taken at edge %0d, CTRL reads 0 and the write at the reset edge was dropped",
                     reset_end, axi_ar_edge));
    end
    expect_flags(3'b000, "reset_edge: FLAGS after reg_rst_n");
    if (irq !== 1'b0) fail("reset_edge: irq is high after reg_rst_n");

    // Write in the first cycle after reg_rst_n
    register_cycle();
    reg_rst_n = 1'b0;
    repeat (3) register_cycle();
    reg_rst_n = 1'b1;
    axi_access(1'b1, 1'b0, ADDRESS_CTRL, CTRL_ENABLE, 4'hF, 0, 0, 0, 1'b1);
    response = access_write_response;
    if (axi_aw_edge != register_reset_last_edge + REGISTER_QUIET_EDGES + 2 || axi_w_edge != axi_aw_edge) begin
      fail($sformatf("reset_edge: the write offered with reg_rst_n high was taken at edges %0d and %0d, expected %0d",
                     axi_aw_edge, axi_w_edge, register_reset_last_edge + REGISTER_QUIET_EDGES + 2));
    end
    if (response != OKAY) fail("reset_edge: the first write after reg_rst_n did not respond OKAY");
    expect_register(ADDRESS_CTRL, CTRL_ENABLE, "reset_edge: write in the first cycle after reg_rst_n");
    serial = issued.size();
    send(random_first + 4);
    wait_done(2000, "reset_edge: command after the register reset");

    // reg_rst_n alone while reductions run
    ready_mode = READY_HIGH;
    serial = issued.size();
    for (int i = 0; i < 8; i++) send(workload_first + (i % workload_count));
    wait_beats(serial, 5, 300);
    register_cycle();
    note($sformatf("reset_edge: reg_rst_n low for 3 reg_clk cycles with %0d commands taken and %0d waiting",
                   issued.size() - serial, command_source.size() + (command_current >= 0 ? 1 : 0)));
    reg_rst_n = 1'b0;
    repeat (3) register_cycle();
    reg_rst_n = 1'b1;
    axi_access(1'b0, 1'b1, ADDRESS_CTRL, 32'd0, 4'h0, 0, 0, 0, 1'b1);
    data = access_read_data;
    if (data != 32'd0) fail($sformatf("reset_edge: CTRL reads %08h after reg_rst_n alone, expected 0", data));
    count_before = issued.size();
    waited = 0;
    while (expected_results.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) abort("reset_edge: the commands taken before reg_rst_n did not complete");
    end
    cycles(100);
    if (issued.size() != count_before) fail("reset_edge: a command was taken with CTRL.ENABLE at 0");
    if (command_source.size() + (command_current >= 0 ? 1 : 0) == 0) fail("reset_edge: no command was left waiting");
    note($sformatf("reset_edge: %0d commands taken before reg_rst_n completed; %0d wait for CTRL.ENABLE",
                   count_before - serial, command_source.size() + (command_current >= 0 ? 1 : 0)));
    if (irq !== 1'b0) fail("reset_edge: irq is high after reg_rst_n");
    write_register(ADDRESS_CTRL, CTRL_ENABLE);
    wait_done(3000, "reset_edge: commands after CTRL.ENABLE");
  endtask

  // Flag event and write-1-to-clear at the same reg_clk edge
  task automatic flag_clear_sweep(input int index);
    int serial;
    int flag_edge;
    int handshake_edge;
    int coincide;
    int irq_low_before;
    logic [31:0] flags;
    logic expected;

    write_register(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IE_NX);
    write_register(ADDRESS_FLAGS, 32'h7);
    cycles(4);

    // Flag event timing with FLAGS clear
    serial = issued.size();
    send(index);
    wait_done(1000, "axi: flag event timing");
    cycles(8);
    flag_edge = first_register_edge_after(issued[serial].load_edge);
    if (issued[serial].load_edge != issued[serial].last_beat_edge + RESULT_LOAD_EDGES) begin
      fail($sformatf("axi: the result register loaded at edge %0d, T+%0d, expected T+%0d", issued[serial].load_edge,
                     issued[serial].load_edge - issued[serial].last_beat_edge, RESULT_LOAD_EDGES));
    end
    if (irq_rise_edge != flag_edge + 2) begin
      fail($sformatf("axi: irq rose at edge %0d; the flag event is taken at edge %0d, so irq should rise at edge %0d",
                     irq_rise_edge, flag_edge, flag_edge + 2));
    end
    note($sformatf("axi: result register loaded at T+%0d, FLAGS.NX set at edge T+%0d, irq high from T+%0d",
                   issued[serial].load_edge - issued[serial].last_beat_edge, flag_edge - issued[serial].last_beat_edge,
                   irq_rise_edge - issued[serial].last_beat_edge));

    coincide = 0;
    for (int offset = -3; offset <= 1; offset++) begin
      serial = issued.size();
      send(index);
      wait_beats(serial, commands[index].beats, 200);
      flag_edge = first_register_edge_after(issued[serial].last_beat_edge + RESULT_LOAD_EDGES);
      handshake_edge = flag_edge + 2 * offset - 2;
      if (edge_count >= handshake_edge) abort("axi: the sweep point lies in the past");
      while (edge_count + 1 < handshake_edge) @(negedge clk);
      irq_low_before = irq_low_samples;
      axi_access(1'b1, 1'b0, ADDRESS_FLAGS, {29'd0, FLAG_NX}, 4'hF, 0, 0, 0, 1'b1);
      if (access_write_response != OKAY) fail("axi: the clear of FLAGS.NX did not respond OKAY");
      wait_done(1000, "axi: sweep");
      cycles(8);
      read_register(ADDRESS_FLAGS, flags);
      expected = write_effect_edge <= flag_edge;
      note($sformatf("axi: clear handshake at edge %0d takes effect at edge %0d, flag event at edge %0d; FLAGS reads %08h",
                     axi_aw_edge, write_effect_edge, flag_edge, flags));
      if (axi_aw_edge != handshake_edge || axi_w_edge != handshake_edge) begin
        fail($sformatf("axi: the clear was taken at edges %0d and %0d, offered for %0d", axi_aw_edge, axi_w_edge, handshake_edge));
      end
      if (flags[0] !== expected) begin
        fail($sformatf("axi: clear at edge %0d, flag event at edge %0d: FLAGS.NX is %b, expected %b",
                       write_effect_edge, flag_edge, flags[0], expected));
      end
      if (write_effect_edge == flag_edge) begin
        coincide++;
        if (irq_low_samples != irq_low_before) fail("axi: irq fell although the new flag won over the clear");
      end
      if (!flags[0]) begin
        send(index);
        wait_done(1000, "axi: flag set again");
        cycles(8);
      end
    end
    if (coincide == 0) fail("axi: no sweep point put the clear on the edge of the flag event");
  endtask

  // Offer W and AW of a second write while the first write's response waits for s_axi_bready
  task automatic axi_write_behind_response();
    int waited;
    int response_edge;
    register_cycle();
    s_axi_awaddr = ADDRESS_CTRL;
    s_axi_wdata = CTRL_IE_NX;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    waited = 0;
    while (!(s_axi_awready && s_axi_wready)) begin
      register_cycle();
      waited++;
      if (waited > 50) abort("axi: the first write was never taken");
    end
    register_cycle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    waited = 0;
    while (!s_axi_bvalid) begin
      register_cycle();
      waited++;
      if (waited > 50) abort("axi: no response to the first write");
    end

    // W first, AW two reg_clk cycles later, both refused while the response waits
    s_axi_wdata = CTRL_IE_OF;
    s_axi_wvalid = 1'b1;
    for (int cycle = 0; cycle < 6; cycle++) begin
      if (cycle == 2) begin
        s_axi_awaddr = ADDRESS_CTRL;
        s_axi_awvalid = 1'b1;
      end
      if (s_axi_wready) fail("axi: s_axi_wready is high while the previous write response is pending");
      if (s_axi_awready) fail("axi: s_axi_awready is high while the previous write response is pending");
      if (!s_axi_bvalid) fail("axi: s_axi_bvalid fell before the response handshake");
      register_cycle();
    end

    // Take the response; the held W and AW go at the next reg_clk edge
    s_axi_bready = 1'b1;
    response_edge = edge_count + 1;
    register_cycle();
    s_axi_bready = 1'b0;
    if (!(s_axi_awready && s_axi_wready)) begin
      fail("axi: s_axi_awready and s_axi_wready are not high in the cycle after the response handshake");
    end
    while (!(s_axi_awready && s_axi_wready)) begin
      register_cycle();
      if (edge_count > response_edge + 50) abort("axi: the second write was never taken");
    end
    note($sformatf("axi: W and AW offered while a write response waited were taken at edge %0d, after the response handshake at edge %0d",
                   edge_count + 1, response_edge));
    register_cycle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    waited = 0;
    while (!s_axi_bvalid) begin
      register_cycle();
      waited++;
      if (waited > 50) abort("axi: no response to the second write");
    end
    if (s_axi_bresp != OKAY) fail("axi: the second write did not respond OKAY");
    register_cycle();
    s_axi_bready = 1'b0;
    expect_register(ADDRESS_CTRL, CTRL_IE_OF, "axi: CTRL after the write offered behind a pending response");
  endtask

  // Registers, channels, interrupts and the enable
  task automatic test_axi();
    int flags_first;
    int flags_count;
    int workload_first;
    int workload_count;
    int index;
    int serial;
    int waited;
    logic [2:0] flags;
    logic [2:0] others;
    logic [31:0] data;
    logic [31:0] previous;
    logic [1:0] response;
    logic [7:0] unmapped[8];
    flags_first = set_first["flags"];
    flags_count = set_count["flags"];
    workload_first = set_first["workload"];
    workload_count = set_count["workload"];
    start_run(1'b0);

    // Reset values
    expect_register(ADDRESS_CTRL, 32'd0, "axi: CTRL after reset");
    expect_register(ADDRESS_FLAGS, 32'd0, "axi: FLAGS after reset");
    expect_register(ADDRESS_INFO, INFO_VALUE, "axi: INFO (LANES 16, version 0x0001)");
    if (irq !== 1'b0) fail("axi: irq is high after reset");

    // Every CTRL bit
    for (int b = 0; b < 32; b++) begin
      write_register(ADDRESS_CTRL, 32'd1 << b);
      read_register(ADDRESS_CTRL, data);
      if (data != ((32'd1 << b) & CTRL_FIELDS)) fail($sformatf("axi: CTRL bit %0d written alone reads %08h", b, data));
    end
    write_register(ADDRESS_CTRL, 32'hFFFF_FFFF);
    expect_register(ADDRESS_CTRL, CTRL_FIELDS, "axi: CTRL after writing all ones");
    write_register(ADDRESS_CTRL, 32'd0);
    expect_register(ADDRESS_CTRL, 32'd0, "axi: CTRL after writing 0");

    // Write strobes
    write_register(ADDRESS_CTRL, CTRL_FIELDS, 4'b0000);
    expect_register(ADDRESS_CTRL, 32'd0, "axi: CTRL after a write with no strobe");
    write_register(ADDRESS_CTRL, CTRL_FIELDS, 4'b1110);
    expect_register(ADDRESS_CTRL, 32'd0, "axi: CTRL after a write with wstrb[0] = 0");
    write_register(ADDRESS_CTRL, CTRL_FIELDS, 4'b0001);
    expect_register(ADDRESS_CTRL, CTRL_FIELDS, "axi: CTRL after a write with wstrb[0] = 1 alone");
    write_register(ADDRESS_CTRL, 32'd0, 4'b1110);
    expect_register(ADDRESS_CTRL, CTRL_FIELDS, "axi: CTRL after writing 0 with wstrb[0] = 0");
    write_register(ADDRESS_CTRL, 32'd0, 4'b0001);
    expect_register(ADDRESS_CTRL, 32'd0, "axi: CTRL after writing 0 with wstrb[0] = 1");

    // INFO is read-only, and bits [1:0] of the address are ignored
    write_register(ADDRESS_INFO, 32'hFFFF_FFFF);
    expect_register(ADDRESS_INFO, INFO_VALUE, "axi: INFO after a write");
    write_register(8'h03, 32'h11);
    expect_register(8'h01, 32'h11, "axi: CTRL written at 03, read at 01");
    expect_register(8'h02, 32'h11, "axi: CTRL read at 02");
    expect_register(8'h06, 32'd0, "axi: FLAGS read at 06");
    expect_register(8'h0B, INFO_VALUE, "axi: INFO read at 0B");
    write_register(ADDRESS_CTRL, 32'd0);

    // Unmapped offsets
    unmapped = '{8'h0C, 8'h0F, 8'h10, 8'h14, 8'h40, 8'h80, 8'hF0, 8'hFC};
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, response);
      if (data != 32'd0 || response != SLVERR) begin
        fail($sformatf("axi: read of unmapped %02h gave %08h with %02b, expected 0 with SLVERR", unmapped[i], data, response));
      end
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response);
      if (response != SLVERR) fail($sformatf("axi: write to unmapped %02h gave %02b, expected SLVERR", unmapped[i], response));
    end
    note("axi: unmapped offsets read 0 and answer SLVERR");
    expect_register(ADDRESS_CTRL, 32'd0, "axi: CTRL after the unmapped writes");
    expect_register(ADDRESS_FLAGS, 32'd0, "axi: FLAGS after the unmapped writes");
    expect_register(ADDRESS_INFO, INFO_VALUE, "axi: INFO after the unmapped writes");

    // Address before data, data before address
    axi_access(1'b1, 1'b0, ADDRESS_CTRL, CTRL_IE_NX, 4'hF, 0, 4, 0, 1'b0);
    if (axi_w_edge != axi_aw_edge + 8) fail($sformatf("axi: W taken at edge %0d, AW at %0d", axi_w_edge, axi_aw_edge));
    if (access_write_response != OKAY) fail("axi: the write with AW first did not respond OKAY");
    expect_register(ADDRESS_CTRL, CTRL_IE_NX, "axi: CTRL after AW four reg_clk cycles before W");
    axi_access(1'b1, 1'b0, ADDRESS_CTRL, CTRL_IE_OF, 4'hF, 4, 0, 0, 1'b0);
    if (axi_aw_edge != axi_w_edge + 8) fail($sformatf("axi: AW taken at edge %0d, W at %0d", axi_aw_edge, axi_w_edge));
    if (access_write_response != OKAY) fail("axi: the write with W first did not respond OKAY");
    expect_register(ADDRESS_CTRL, CTRL_IE_OF, "axi: CTRL after W four reg_clk cycles before AW");

    // Responses held while the master is not ready
    axi_access(1'b1, 1'b0, ADDRESS_CTRL, CTRL_IE_NV, 4'hF, 0, 0, 5, 1'b0);
    axi_access(1'b0, 1'b1, ADDRESS_CTRL, 32'd0, 4'h0, 0, 0, 5, 1'b0);
    if (access_read_data != CTRL_IE_NV) begin
      fail($sformatf("axi: CTRL reads %08h after a held response, expected %08h", access_read_data, CTRL_IE_NV));
    end
    note("axi: write response and read data held for 5 reg_clk cycles");
    axi_write_behind_response();

    // Read and write of one register at the same edge
    write_register(ADDRESS_CTRL, CTRL_ENABLE);
    axi_access(1'b1, 1'b1, ADDRESS_CTRL, CTRL_ENABLE | CTRL_IE_NX | CTRL_IE_OF, 4'hF, 0, 0, 0, 1'b0);
    if (axi_ar_edge != axi_aw_edge || axi_w_edge != axi_aw_edge) begin
      fail($sformatf("axi: AR, AW and W were taken at edges %0d, %0d, %0d, not at one edge", axi_ar_edge, axi_aw_edge, axi_w_edge));
    end
    if (access_read_data != CTRL_ENABLE) begin
      fail($sformatf("axi: read at the edge of a write returned %08h, expected the old %08h", access_read_data, CTRL_ENABLE));
    end
    expect_register(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IE_NX | CTRL_IE_OF, "axi: CTRL after the read and write at one edge");
    note($sformatf("axi: read and write of CTRL both taken at edge %0d; the read returned the old value", axi_ar_edge));

    // Each flag and its interrupt enable
    for (int kind = 0; kind < 3; kind++) begin
      flags = (kind == 0) ? FLAG_NX : (kind == 1) ? (FLAG_OF | FLAG_NX) : FLAG_NV;
      index = find_flags(flags_first, flags_count, flags);
      if (index < 0) begin
        fail($sformatf("axi: the flags set has no command with flags %s", flag_text(flags)));
        continue;
      end
      others = ~flags;
      write_register(ADDRESS_FLAGS, 32'h7);
      write_register(ADDRESS_CTRL, CTRL_ENABLE | {25'd0, others, 4'd0});
      expect_flags(3'b000, "axi: FLAGS cleared");
      send(index);
      wait_done(1000, "axi: flag command");
      cycles(8);
      expect_flags(flags, $sformatf("axi: FLAGS after %s", command_text(index)));
      expect_irq(1'b0, $sformatf("axi: flags %s with only the other interrupts enabled", flag_text(flags)));
      for (int b = 0; b < 3; b++) begin
        if (flags[b]) begin
          write_register(ADDRESS_CTRL, CTRL_ENABLE | (32'h10 << b));
          expect_irq(1'b1, $sformatf("axi: interrupt enable %0d with its flag set", b));
          if (irq_rise_edge != write_effect_edge + 2) begin
            fail($sformatf("axi: irq rose at edge %0d, one reg_clk edge after the CTRL write at %0d expected", irq_rise_edge, write_effect_edge));
          end
          write_register(ADDRESS_FLAGS, {29'd0, others});
          expect_irq(1'b1, "axi: irq after clearing the other flags");
          write_register(ADDRESS_FLAGS, 32'd1 << b);
          expect_irq(1'b0, $sformatf("axi: irq after clearing flag %0d", b));
          if (irq_fall_edge != write_effect_edge + 2) begin
            fail($sformatf("axi: irq fell at edge %0d, one reg_clk edge after the FLAGS write at %0d expected", irq_fall_edge, write_effect_edge));
          end
          expect_flags(flags & ~(3'b001 << b), $sformatf("axi: FLAGS after clearing bit %0d", b));
          write_register(ADDRESS_CTRL, CTRL_ENABLE);
          send(index);
          wait_done(1000, "axi: flag command again");
          cycles(8);
        end
      end
      note($sformatf("axi: flags %s reach FLAGS and raise irq through their enables alone", flag_text(flags)));
    end
    index = find_flags(flags_first, flags_count, 3'b000);
    if (index >= 0) begin
      write_register(ADDRESS_FLAGS, 32'h7);
      write_register(ADDRESS_CTRL, CTRL_FIELDS);
      send(index);
      wait_done(1000, "axi: exact command");
      cycles(8);
      expect_flags(3'b000, $sformatf("axi: FLAGS after the exact %s", command_text(index)));
      expect_irq(1'b0, "axi: irq after an exact result");
    end

    // CTRL.ENABLE cleared while reductions run
    write_register(ADDRESS_CTRL, CTRL_ENABLE);
    serial = issued.size();
    for (int i = 0; i < 7; i++) send(workload_first + (i % workload_count));
    wait_beats(serial, 4, 300);
    write_register(ADDRESS_CTRL, 32'd0);
    note($sformatf("axi: CTRL.ENABLE cleared at edge %0d with %0d commands taken", write_effect_edge, issued.size() - serial));
    previous = issued.size();
    waited = 0;
    while (expected_results.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > 3000) abort("axi: the commands taken before CTRL.ENABLE fell did not complete");
    end
    cycles(50);
    if (cmd_ready !== 1'b0) fail("axi: cmd_ready is high with CTRL.ENABLE at 0");
    if (issued.size() != previous) fail("axi: a command was taken after CTRL.ENABLE fell");
    if (command_source.size() + (command_current >= 0 ? 1 : 0) == 0) fail("axi: no command was left waiting");
    note($sformatf("axi: %0d commands completed after CTRL.ENABLE fell, %0d wait", previous - serial,
                   command_source.size() + (command_current >= 0 ? 1 : 0)));
    write_register(ADDRESS_CTRL, CTRL_ENABLE);
    wait_done(3000, "axi: commands after CTRL.ENABLE");

    // Write-1-to-clear against a new flag
    index = find_flags(flags_first, flags_count, FLAG_NX);
    if (index < 0) abort("axi: the flags set has no command with NX alone");
    flag_clear_sweep(index);
  endtask

  // Chosen operand pairs in every lane and node adder, each checked through an exact cancellation
  task automatic test_stress();
    int first;
    int count;
    int start;
    first = set_first["stress"];
    count = set_count["stress"];
    start_run(1'b1);
    note($sformatf("stress: %0d commands back to back from the first cycle after reset, res_ready high", count));
    for (int i = 0; i < count; i++) send(first + i);
    start = edge_count;
    while (!traffic_done()) begin
      cycles(2000);
      note($sformatf("stress: %0d of %0d results checked", results_received, count));
      if (edge_count - start > 40 * count + 1000) abort("stress: not done in time");
    end
    if (results_received != count) fail($sformatf("%0d results correct out of %0d", results_received, count));
    expect_flags(result_flags_seen, "stress: FLAGS holds the OR of the result flags");
  endtask

  // Every tail length, first back to back and then with bubbles and back-pressure
  task automatic test_tails();
    int first;
    int count;
    first = set_first["tails"];
    count = set_count["tails"];
    start_run(1'b1);
    note($sformatf("tails: %0d commands of 1 to 48 elements back to back, res_ready high", count));
    for (int i = 0; i < count; i++) send(first + i);
    wait_done(40 * count + 1000, "tails");
    note("tails: again with 50% bubbles, command gaps up to 4 cycles and back-pressure");
    bubble_percent = 50;
    command_gap_max = 4;
    ready_mode = READY_RANDOM;
    for (int i = 0; i < count; i++) send(first + i);
    wait_done(200 * count + 20000, "tails");
    ready_mode = READY_HIGH;
    if (results_received != 2 * count) fail($sformatf("%0d results correct out of %0d", results_received, 2 * count));
    expect_flags(result_flags_seen, "tails: FLAGS holds the OR of the result flags");
  endtask

  // End of the run after an abort
  initial begin
    wait (stop_requested);
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    void'($urandom(seed));
    $display("vru_tb: test %s, seed %0d, clk period %0.3f ns, reg_clk period %0.3f ns", test_name, seed, period_ns, 2.0 * period_ns);
    fork
      run_clock();
    join_none

    // Vector sets of the test
    case (test_name)
      "workload": set_names = '{"workload"};
      "random": set_names = '{"random"};
      "lengths": set_names = '{"lengths"};
      "directed": set_names = '{"directed"};
      "axi": set_names = '{"flags", "workload"};
      "stress": set_names = '{"stress"};
      "tails": set_names = '{"tails"};
      default: set_names = '{"workload", "random"};
    endcase
    foreach (set_names[i]) load_set(set_names[i]);

    case (test_name)
      "workload", "random", "lengths", "directed", "reset_mid", "reset_pulse", "reset_edge", "axi", "stress", "tails": setup_done = 1'b1;
      default: abort({"unknown test '", test_name, "'"});
    endcase
  end

  // One process per test keeps each compiled function small
  initial begin
    wait (setup_done);
    if (test_name == "workload") begin
      test_workload();
      cycles(20);
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "random") begin
      test_random();
      cycles(20);
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "lengths") begin
      test_lengths();
      cycles(20);
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "directed") begin
      test_directed();
      cycles(20);
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_mid") begin
      test_reset_mid();
      cycles(20);
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_pulse") begin
      test_reset_pulse();
      cycles(20);
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_edge") begin
      test_reset_edge();
      cycles(20);
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "axi") begin
      test_axi();
      cycles(20);
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "stress") begin
      test_stress();
      cycles(20);
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "tails") begin
      test_tails();
      cycles(20);
      finish_run();
    end
  end
endmodule
