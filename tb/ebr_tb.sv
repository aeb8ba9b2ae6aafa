module ebr_tb;

  localparam int STIM_WORDS = 1 << 17;
  localparam int EXPECT_WORDS = 1 << 17;
  localparam int MAX_COMMANDS = 1024;
  localparam int PRINT_LIMIT = 30;
  localparam int TRANSFER_LIMIT = 400;
  localparam logic [63:0] MAGIC = 64'h4542_5220_0000_0001;

  // command kinds and resets
  localparam int ACCESS = 0;
  localparam int RESET_THEN_ACCESS = 1;
  localparam int RESET_ONLY = 2;
  localparam int RESET_DURING = 3;
  localparam int RESET_AROUND = 4;
  localparam int HELD = 5;
  localparam int RESET_DROPPED = 6;
  localparam int RACES = 256;

  // result checks
  localparam int EXACT = 0;
  localparam int IGNORE = 1;
  localparam int EITHER = 2;
  localparam int ONEOF = 3;
  localparam int RANGE = 4;
  localparam int TOTAL = 5;
  localparam int RACE = 6;

  // expect records
  localparam int LANE = 1;
  localparam int SLOT = 2;
  localparam int UNSETTLED = 3;
  localparam int RACE_BEGIN = 4;
  localparam int RACE_END = 5;
  localparam int END = 15;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic [63:0] sec_data [6];
  logic [5:0] sec_valid = '0;
  logic [5:0] sec_event = '0;
  logic [63:0] mu_data = '0;
  logic mu_valid = 1'b0;
  logic mu_event = 1'b0;

  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [9:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic cfg_err;
  logic [31:0] cfg_rdata;

  logic [255:0] lane_data [4];
  logic [3:0] lane_valid [4];
  logic lane_start [4];
  logic [2:0] lane_region [4];

  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  ebr_top dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .sec0_data(sec_data[0]),
    .sec0_valid(sec_valid[0]),
    .sec0_event(sec_event[0]),
    .sec1_data(sec_data[1]),
    .sec1_valid(sec_valid[1]),
    .sec1_event(sec_event[1]),
    .sec2_data(sec_data[2]),
    .sec2_valid(sec_valid[2]),
    .sec2_event(sec_event[2]),
    .sec3_data(sec_data[3]),
    .sec3_valid(sec_valid[3]),
    .sec3_event(sec_event[3]),
    .sec4_data(sec_data[4]),
    .sec4_valid(sec_valid[4]),
    .sec4_event(sec_event[4]),
    .sec5_data(sec_data[5]),
    .sec5_valid(sec_valid[5]),
    .sec5_event(sec_event[5]),
    .mu_data(mu_data),
    .mu_valid(mu_valid),
    .mu_event(mu_event),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .lane0_data(lane_data[0]),
    .lane0_valid(lane_valid[0]),
    .lane0_start(lane_start[0]),
    .lane0_region(lane_region[0]),
    .lane1_data(lane_data[1]),
    .lane1_valid(lane_valid[1]),
    .lane1_start(lane_start[1]),
    .lane1_region(lane_region[1]),
    .lane2_data(lane_data[2]),
    .lane2_valid(lane_valid[2]),
    .lane2_start(lane_start[2]),
    .lane2_region(lane_region[2]),
    .lane3_data(lane_data[3]),
    .lane3_valid(lane_valid[3]),
    .lane3_start(lane_start[3]),
    .lane3_region(lane_region[3]),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run files
  string test = "";
  string cases = "tests/cases";
  logic [63:0] stim [STIM_WORDS];
  logic [63:0] expect_words [EXPECT_WORDS];
  int unsigned timeline_cycles = 0;
  int unsigned setup_commands = 0;
  int unsigned command_count = 0;
  int unsigned window_first = 0;
  int unsigned window_last = 0;
  longint unsigned window_pairs = 0;

  // progress and results
  int errors = 0;
  int printed = 0;
  bit timeline_on = 1'b0;
  bit timeline_request = 1'b0;
  int unsigned now = 0;
  int unsigned before_timeline = 0;
  bit commands_done = 1'b0;
  bit lanes_done = 1'b0;
  real period_ns = 0.943;
  real reset_ns = 40.0;
  real drive_ns = 0.1;

  task automatic fail(input string text);
    errors++;
    if (printed < PRINT_LIMIT)
      $display("ERROR %0t cycle %0d: %s", $realtime, now, text);
    else if (printed == PRINT_LIMIT)
      $display("ERROR further errors not printed");
    printed++;
  endtask

  // clocks
  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever #5.0 clk_cfg = ~clk_cfg;
  end

  // sector and muon streams
  int unsigned pin_pointer = 0;
  int unsigned pins_left = 0;
  logic [63:0] pin_head = '0;
  logic [63:0] pin_words [7];
  logic [63:0] noise = 64'h9E37_79B9_7F4A_7C15;
  longint unsigned objects_in = 0;
  int unsigned last_marker = 0;
  bit marker_seen = 1'b0;
  int unsigned marker_queue [$];

  function automatic logic [63:0] next_noise(input logic [63:0] value);
    logic [63:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 7);
    result = result ^ (result << 17);
    return result;
  endfunction

  always @(posedge clk_core) begin
    noise = next_noise(noise);
    if (timeline_on)
      now = now + 1;
    else if (timeline_request) begin
      timeline_on = 1'b1;
      now = 0;
    end
    if (timeline_on) begin
      if (pins_left == 0 && now < timeline_cycles) begin
        pin_head = stim[pin_pointer];
        pin_pointer++;
        if (pin_head[63:60] != 4'd1)
          fail($sformatf("stimulus record %0d is not a pin record", pin_pointer - 1));
        pins_left = 32'(pin_head[51:32]) + 1;
        for (int sector = 0; sector < 6; sector++) begin
          if (pin_head[sector]) begin
            pin_words[sector] = stim[pin_pointer];
            pin_pointer++;
          end
        end
        if (pin_head[12]) begin
          pin_words[6] = stim[pin_pointer];
          pin_pointer++;
        end
      end
      if (pins_left == 0 || now >= timeline_cycles)
        pin_head = '0;
      else
        pins_left--;
    end else begin
      pin_head = '0;
    end

    // inputs change a little after the edge, so that no sampling order between testbench and design matters
    #(drive_ns);
    for (int sector = 0; sector < 6; sector++) begin
      sec_valid[sector] = pin_head[sector];
      sec_event[sector] = pin_head[6 + sector];
      sec_data[sector] = pin_head[sector] ? pin_words[sector] : noise ^ 64'(sector);
    end
    mu_valid = pin_head[12];
    mu_event = pin_head[13];
    mu_data = pin_head[12] ? pin_words[6] : {noise[31:0], noise[63:32]};

    // figures of the workload
    if (timeline_on && now >= window_first && now < window_last)
      objects_in += $countones(pin_head[5:0]);
    if (timeline_on && pin_head[11:6] != 6'd0) begin
      if (!marker_seen || now - last_marker >= 150) begin
        marker_seen = 1'b1;
        last_marker = now;
        marker_queue.push_back(now);
      end
    end
  end

  // lane checks
  int unsigned expect_pointer = 0;
  int unsigned slot_first = 0;
  int unsigned slot_length = 0;
  int unsigned unsettled_until = 0;
  bit race_on = 1'b0;
  bit race_a = 1'b0;
  bit race_b = 1'b0;
  int unsigned race_group = 0;
  bit race_outcome [RACES];
  bit race_known [RACES];
  longint unsigned lane_words = 0;
  int unsigned first_slot_max = 0;
  int unsigned first_slots = 0;
  logic [255:0] want_data [2][4];
  logic [3:0] want_valid [2][4];

  function automatic logic [263:0] seen_lanes(input int partition);
    return {lane_data[partition], lane_valid[partition], lane_start[partition], lane_region[partition]};
  endfunction

  task automatic read_records();
    logic [63:0] head;
    int kind;
    for (int alternative = 0; alternative < 2; alternative++) begin
      for (int partition = 0; partition < 4; partition++) begin
        want_data[alternative][partition] = '0;
        want_valid[alternative][partition] = '0;
      end
    end
    while (!lanes_done) begin
      head = expect_words[expect_pointer];
      kind = int'(head[63:60]);
      if (kind == END) begin
        lanes_done = 1'b1;
        break;
      end
      if (head[31:0] != now)
        break;
      expect_pointer++;
      case (kind)
        LANE: begin
          int partition;
          int alternative;
          partition = int'(head[57:56]);
          alternative = int'(head[59:58]);
          for (int lane = 0; lane < 4; lane++) begin
            if (head[52 + lane]) begin
              for (int choice = 0; choice < 2; choice++) begin
                if (alternative == 0 || alternative == choice + 1) begin
                  want_data[choice][partition][64 * lane +: 64] = expect_words[expect_pointer];
                  want_valid[choice][partition][lane] = 1'b1;
                end
              end
              expect_pointer++;
            end
          end
        end
        SLOT: begin
          slot_first = now;
          slot_length = 32'(head[47:32]);
        end
        UNSETTLED: unsettled_until = now + 32'(head[47:32]);
        RACE_BEGIN: begin
          race_on = 1'b1;
          race_a = 1'b1;
          race_b = 1'b1;
          race_group = int'(head[55:48]);
        end
        RACE_END: begin
          race_on = 1'b0;
          if (race_a == race_b)
            fail($sformatf("commit race %0d: the event matches %s bound set", race_group, race_a ? "both" : "neither"));
          race_outcome[race_group] = race_b;
          race_known[race_group] = 1'b1;
          $display("commit race %0d: the load fell at the %0s boundary", race_group, race_b ? "later" : "earlier");
        end
        default: begin
          fail($sformatf("unknown expect record %h", head));
          break;
        end
      endcase
    end
  endtask

  always @(negedge clk_core) begin
    if (timeline_on) begin
      int unsigned slot_cycle;
      logic start;
      logic select;
      read_records();
      slot_cycle = now - slot_first;
      start = slot_length != 0 && now >= slot_first && slot_cycle < slot_length && (slot_cycle == 0 || slot_cycle == 64);
      select = slot_length != 0 && now >= slot_first && slot_cycle < slot_length && slot_cycle >= 64;
      for (int partition = 0; partition < 4; partition++) begin
        logic [263:0] seen;
        logic [263:0] want_a;
        logic [263:0] want_b;
        seen = seen_lanes(partition);
        want_a = {want_data[0][partition], want_valid[0][partition], start, 2'(partition), select};
        want_b = {want_data[1][partition], want_valid[1][partition], start, 2'(partition), select};
        if (now < unsettled_until)
          continue;
        if (race_on) begin
          race_a &= seen == want_a;
          race_b &= seen == want_b;
          if (!race_a && !race_b)
            fail($sformatf("lanes of partition %0d match neither bound set of the racing commit: valid %b start %b region %0d",
                           partition, lane_valid[partition], lane_start[partition], lane_region[partition]));
        end else if (seen != want_a) begin
          fail($sformatf("lanes of partition %0d: valid %b start %b region %0d, expected valid %b start %b region %0d",
                         partition, lane_valid[partition], lane_start[partition], lane_region[partition],
                         want_valid[0][partition], start, {2'(partition), select}));
          for (int lane = 0; lane < 4; lane++) begin
            if (lane_data[partition][64 * lane +: 64] != want_data[0][partition][64 * lane +: 64] && printed < PRINT_LIMIT)
              $display("      lane %0d data %h, expected %h", lane, lane_data[partition][64 * lane +: 64],
                       want_data[0][partition][64 * lane +: 64]);
          end
        end
        lane_words += $countones(lane_valid[partition][2:0]);
      end
      if (lane_start[0] && lane_region[0][0] == 1'b0) begin
        if (marker_queue.size() != 0) begin
          int unsigned marker;
          marker = marker_queue.pop_front();
          first_slots++;
          if (now - marker > first_slot_max)
            first_slot_max = now - marker;
        end
      end
    end else if (!timeline_on && before_timeline > 20) begin
      // idle after the first reset: no slot has been started yet
      for (int partition = 0; partition < 4; partition++) begin
        if (seen_lanes(partition) != {256'd0, 4'd0, 1'b0, 2'(partition), 1'b0})
          fail($sformatf("lanes of partition %0d are not idle before the first marker", partition));
      end
    end
  end

  always @(posedge clk_core) begin
    if (!timeline_on && rst_core_n)
      before_timeline++;
  end

  // a lane that is not valid carries 0 in every cycle, also while a reset leaves the lanes unsettled
  always @(negedge clk_core) begin
    if (timeline_on) begin
      for (int partition = 0; partition < 4; partition++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_valid[partition][lane] !== 1'b1 && lane_data[partition][64 * lane +: 64] !== '0)
            fail($sformatf("lane %0d of partition %0d is not valid but carries %h", lane, partition,
                           lane_data[partition][64 * lane +: 64]));
        end
      end
    end
  end

  // register port
  bit last_ok = 1'b0;
  longint unsigned accumulator [16];
  int unsigned transfers = 0;
  int unsigned longest_transfer = 0;

  task automatic transfer(input logic write, input logic [9:0] address, input logic [31:0] data,
                          output logic err, output logic [31:0] rdata, output bit finished);
    int unsigned waited;
    finished = 1'b0;
    err = 1'b0;
    rdata = '0;
    #(drive_ns);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
      if (cfg_ack === 1'b0 && (cfg_err !== 1'b0 || cfg_rdata !== '0) && rst_cfg_n)
        fail($sformatf("cfg_err %b cfg_rdata %h while cfg_ack is 0", cfg_err, cfg_rdata));
      if (waited > TRANSFER_LIMIT) begin
        fail($sformatf("no cfg_ack for the access to %h", address));
        return;
      end
    end while (cfg_ack !== 1'b1);
    err = cfg_err;
    rdata = cfg_rdata;
    #(drive_ns);
    cfg_req = 1'b0;
    do begin
      @(posedge clk_cfg);
      waited++;
      if (waited > 2 * TRANSFER_LIMIT) begin
        fail($sformatf("cfg_ack stays high after the access to %h", address));
        return;
      end
    end while (cfg_ack !== 1'b0);
    transfers++;
    if (waited > longest_transfer)
      longest_transfer = waited;
    finished = 1'b1;
  endtask

  // the request stays high through the clk_cfg reset, also after an answer before it, and the answer taken is the
  // first one after the reset
  task automatic held_transfer(input logic write, input logic [9:0] address, input logic [31:0] data,
                               output logic err, output logic [31:0] rdata, output bit finished);
    int unsigned waited;
    bit in_reset;
    finished = 1'b0;
    err = 1'b0;
    rdata = '0;
    #(drive_ns);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    in_reset = 1'b0;
    do begin
      @(posedge clk_cfg);
      waited++;
      if (!rst_cfg_n)
        in_reset = 1'b1;
      else if (!in_reset && cfg_ack === 1'b1 && (cfg_err !== 1'b0 || cfg_rdata !== '0))
        fail($sformatf("held access to %h answered with cfg_err %b cfg_rdata %h before the reset", address, cfg_err,
                       cfg_rdata));
      if (waited > TRANSFER_LIMIT) begin
        fail($sformatf("no clk_cfg reset during the held access to %h", address));
        return;
      end
    end while (!in_reset || !rst_cfg_n);
    while (cfg_ack !== 1'b1) begin
      @(posedge clk_cfg);
      waited++;
      if (cfg_ack === 1'b0 && (cfg_err !== 1'b0 || cfg_rdata !== '0))
        fail($sformatf("cfg_err %b cfg_rdata %h while cfg_ack is 0", cfg_err, cfg_rdata));
      if (waited > TRANSFER_LIMIT) begin
        fail($sformatf("no cfg_ack after the reset during the held access to %h", address));
        return;
      end
    end
    err = cfg_err;
    rdata = cfg_rdata;
    #(drive_ns);
    cfg_req = 1'b0;
    do begin
      @(posedge clk_cfg);
      waited++;
      if (waited > 2 * TRANSFER_LIMIT) begin
        fail($sformatf("cfg_ack stays high after the held access to %h", address));
        return;
      end
    end while (cfg_ack !== 1'b0);
    transfers++;
    if (waited > longest_transfer)
      longest_transfer = waited;
    finished = 1'b1;
  endtask

  task automatic apply_reset(input logic [1:0] which, input real length_ns);
    if (which[0])
      rst_core_n = 1'b0;
    if (which[1])
      rst_cfg_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
  endtask

  task automatic check_result(input int number, input logic err, input logic [31:0] rdata);
    logic [63:0] first;
    logic [63:0] second;
    int check;
    int index;
    logic [31:0] low;
    logic [31:0] high;
    string where;
    first = expect_words[1 + 2 * number];
    second = expect_words[2 + 2 * number];
    check = int'(first[63:60]);
    index = int'(first[59:52]);
    low = first[31:0];
    high = second[31:0];
    where = $sformatf("access %0d (%0s %h)", number, stim[8 + 2 * number][50] ? "write" : "read", stim[8 + 2 * number][49:40]);
    case (check)
      EXACT:
        if (err !== first[48] || rdata !== low)
          fail($sformatf("%s: err %b rdata %h, expected err %b rdata %h", where, err, rdata, first[48], low));
      IGNORE: ;
      EITHER: begin
        last_ok = !err;
        if (err ? rdata !== '0 : rdata !== low)
          fail($sformatf("%s: err %b rdata %h, expected an error or rdata %h", where, err, rdata, low));
      end
      ONEOF:
        if (err !== 1'b0 || (rdata !== low && rdata !== high))
          fail($sformatf("%s: err %b rdata %h, expected %h or %h", where, err, rdata, low, high));
      RANGE, TOTAL: begin
        accumulator[index % 16] += rdata;
        if (err !== 1'b0 || rdata < low || rdata > high)
          fail($sformatf("%s: err %b rdata %0d, expected %0d to %0d", where, err, rdata, low, high));
        if (check == TOTAL && accumulator[index % 16] != longint'(second[63:32]))
          fail($sformatf("%s: snapshots add up to %0d, expected %0d", where, accumulator[index % 16], second[63:32]));
      end
      RACE: begin
        if (!race_known[index])
          fail($sformatf("%s: the race it depends on is not decided", where));
        else if (err !== first[48] || rdata !== (race_outcome[index] ? high : low))
          fail($sformatf("%s: err %b rdata %h, expected err %b rdata %h", where, err, rdata, first[48],
                         race_outcome[index] ? high : low));
      end
      default: fail($sformatf("%s: unknown check %0d", where, check));
    endcase
  endtask

  task automatic run_command(input int number);
    logic [63:0] word;
    logic [31:0] data;
    int kind;
    logic [1:0] which;
    int unsigned delay;
    bit asap;
    int unsigned gap;
    int unsigned start;
    real length_ns;
    logic err;
    logic [31:0] rdata;
    bit finished;
    word = stim[8 + 2 * number];
    data = stim[9 + 2 * number][31:0];
    length_ns = stim[9 + 2 * number][63:32] == 0 ? reset_ns : real'(stim[9 + 2 * number][63:32]);
    kind = int'(word[63:60]);
    which = word[59:58];
    delay = 32'(word[57:52]);
    asap = word[51];
    gap = 32'(word[39:32]);
    start = word[31:0];

    if (asap) begin
      repeat (gap) @(posedge clk_cfg);
    end else begin
      if (now > start)
        fail($sformatf("access %0d could not start in cycle %0d: the port was busy", number, start));
      wait (now >= start);
    end

    case (kind)
      ACCESS: begin
        @(posedge clk_cfg);
        transfer(word[50], word[49:40], data, err, rdata, finished);
        if (finished)
          check_result(number, err, rdata);
      end
      RESET_THEN_ACCESS, RESET_ONLY: begin
        @(posedge clk_core);
        #(period_ns / 4.0);
        apply_reset(which, length_ns);
        if (kind == RESET_THEN_ACCESS) begin
          // the first edge that samples the reset high, then delay more edges before the request rises
          @(posedge clk_cfg);
          repeat (delay) @(posedge clk_cfg);
          transfer(word[50], word[49:40], data, err, rdata, finished);
          if (finished)
            check_result(number, err, rdata);
        end
      end
      RESET_DURING: begin
        @(posedge clk_cfg);
        fork
          transfer(word[50], word[49:40], data, err, rdata, finished);
          begin
            repeat (delay) @(posedge clk_cfg);
            #1.3;
            apply_reset(which, length_ns);
          end
        join
        if (finished)
          check_result(number, err, rdata);
        else
          fail($sformatf("access %0d did not finish after a reset during it", number));
      end
      HELD: begin
        @(posedge clk_cfg);
        fork
          held_transfer(word[50], word[49:40], data, err, rdata, finished);
          begin
            repeat (delay) @(posedge clk_cfg);
            #1.3;
            apply_reset(which, length_ns);
          end
        join
        if (finished)
          check_result(number, err, rdata);
      end
      RESET_DROPPED: begin
        // The host is reset with rst_cfg_n and abandons the request. It takes the reset at the first
        // clk_cfg edge that samples it low, and then lowers cfg_req and returns its address to 0,
        // while its write flag and data keep their values. No answer is taken.
        @(posedge clk_cfg);
        #(drive_ns);
        cfg_req = 1'b1;
        cfg_write = word[50];
        cfg_addr = word[49:40];
        cfg_wdata = data;
        fork
          begin
            repeat (delay) @(posedge clk_cfg);
            #1.3;
            apply_reset(which, length_ns);
          end
          if (which[1]) begin
            do
              @(posedge clk_cfg);
            while (rst_cfg_n !== 1'b0);
            #(drive_ns);
            cfg_req = 1'b0;
            cfg_addr = '0;
          end
        join
      end
      RESET_AROUND: begin
        @(posedge clk_core);
        #(period_ns / 4.0);
        fork
          apply_reset(which, length_ns);
          begin
            repeat (delay + 1) @(posedge clk_cfg);
            transfer(word[50], word[49:40], data, err, rdata, finished);
            if (finished)
              check_result(number, err, rdata);
          end
        join
      end
      default: fail($sformatf("access %0d has an unknown kind %0d", number, kind));
    endcase
  endtask

  // main sequence
  initial begin
    for (int sector = 0; sector < 6; sector++)
      sec_data[sector] = '0;
    for (int index = 0; index < 16; index++)
      accumulator[index] = 0;
    for (int index = 0; index < RACES; index++) begin
      race_outcome[index] = 1'b0;
      race_known[index] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    stim[6] = '0;
    expect_words[0] = '0;
    void'($value$plusargs("cases=%s", cases));
    $readmemh({cases, "/", test, ".stim.hex"}, stim);
    $readmemh({cases, "/", test, ".expect.hex"}, expect_words);
    if (stim[6] !== MAGIC) begin
      $error("cannot read the files of run %s", test);
      $display("BENCH FAIL");
      $finish;
    end
    timeline_cycles = stim[0][31:0];
    setup_commands = stim[1][31:0];
    command_count = stim[2][31:0];
    window_first = stim[3][31:0];
    window_last = stim[4][31:0];
    window_pairs = stim[5];
    if (expect_words[0] != 64'(command_count) || command_count > MAX_COMMANDS)
      fail("stimulus and expected results do not belong together");
    pin_pointer = 8 + 2 * command_count;
    expect_pointer = 1 + 2 * command_count;
    $timeformat(-9, 3, " ns", 0);
    $display("run %s: %0d cycles, %0d accesses, core period %0.3f ns", test, timeline_cycles, command_count, period_ns);

    // both resets from power-up, at their minimum length
    #(reset_ns);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (12) @(posedge clk_cfg);

    for (int number = 0; number < int'(setup_commands); number++)
      run_command(number);
    timeline_request = 1'b1;
    wait (timeline_on);
    for (int number = int'(setup_commands); number < int'(command_count); number++)
      run_command(number);
    commands_done = 1'b1;
  end

  // end of run
  initial begin
    real limit_ns;
    wait (stim[6] === MAGIC);
    limit_ns = 200000.0 + real'(timeline_cycles) * period_ns + real'(command_count) * 4.0 * 10.0 * TRANSFER_LIMIT;
    fork
      begin
        wait (timeline_on && commands_done && now >= timeline_cycles + 2 && lanes_done);
      end
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run not finished after %0.0f ns (accesses done %b, lanes done %b)",
                       limit_ns, commands_done, lanes_done));
      end
    join_any
    disable fork;
    if (race_on)
      fail("a commit race window is still open");
    if (pin_pointer > STIM_WORDS || expect_pointer > EXPECT_WORDS)
      fail("run files are larger than the testbench reads");
    $display("run %s: %0d cycles, %0d transfers, longest %0d clk_cfg cycles, %0d lane words", test, now, transfers,
             longest_transfer, lane_words);
    if (window_last > window_first) begin
      real delivered;
      delivered = window_pairs == 0 ? 0.0 : real'(lane_words) / real'(window_pairs);
      if (lane_words != window_pairs)
        fail($sformatf("%0d objects delivered to regions, %0d expected", lane_words, window_pairs));
      $display("FIGURE objects_per_cycle %0.3f", real'(objects_in) * delivered / real'(window_last - window_first));
      $display("FIGURE first_slot_cycles %0d", first_slot_max);
      if (first_slots == 0)
        fail("no slot start was seen");
    end
    if (errors != 0) begin
      $error("run %s: %0d checks failed", test, errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
