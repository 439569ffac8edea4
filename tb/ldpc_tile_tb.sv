// Self-checking top-level testbench of the Fagnano-LDPC decoder tile
`timescale 1ns/1ps

module ldpc_tile_tb;

  // Interface figures at CNU_COUNT = 4
  localparam int IN_BEATS = 3072;
  localparam int OUT_BEATS = 450;
  localparam int POSITION_BEATS = 256;
  localparam int SPACING = 15360;
  localparam int LATENCY = 17080;
  localparam int LATENCY_BOUND = 17108;
  localparam int FIRST_SWEEP = 2560;
  localparam int PIPELINE_B_START = 3137;
  localparam int SLOT_CYCLES = 288;
  // No frame finishes before the end of global slot 7
  localparam int EARLIEST_FINISH = FIRST_SWEEP + 8 * SLOT_CYCLES;
  localparam int RESET_CYCLES = 4;
  localparam int RING_DELAY = 30;
  localparam int RING_BITS = 30;
  localparam int SNAPSHOT_AGE = 40;
  localparam logic [15:0] ID_VALUE = 16'h4C04;

  // Register addresses
  localparam int REG_ID = 0;
  localparam int REG_CONTROL = 1;
  localparam int REG_FRAMES_DECODED = 2;
  localparam int REG_FRAMES_CONVERGED = 3;
  localparam int REG_FRAMES_DROPPED = 4;
  localparam int REG_BEATS_DROPPED = 5;
  localparam int REG_HAZARD_COUNT = 6;
  localparam int REG_SATURATION_COUNT = 7;
  localparam int REG_SYNDROME = 8;
  localparam int REG_LAST_STATUS = 9;
  localparam int REG_COUNT = 16;

  // Vector sets
  localparam int SET_WORKLOAD = 0;
  localparam int SET_CONVERGE = 1;
  localparam int SET_NOISY = 2;
  localparam int SET_SATURATE = 3;
  localparam int SET_OFFSET = 4;
  localparam int SET_DR4 = 5;
  localparam int SET_COUNT = 6;
  localparam int MAX_FRAMES = 32;
  localparam int WORKLOAD_FIRST = 1;
  localparam int WORKLOAD_FRAMES = 3;

  // Bench limits
  localparam int REPORT_LIMIT = 12;
  localparam real SNAPSHOT_SLACK_NS = 30.0;
  localparam real HISTORY_NS = 5000.0;
  localparam int SETTLE_RING_CYCLES = 60;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_sof = 1'b0;
  wire [63:0] out_data;
  wire out_valid;
  wire out_sof;
  wire [15:0] out_status;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in = 1'b0;
  wire ring_out;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  ldpc_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_status(out_status),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  string test_name = "workload";
  string cases_dir = "tests/cases";
  int seed = 1;
  real clk_period_ns = 0.6779;
  real ring_period_ns = 5.0;
  real ring_phase_ns = 0.0;
  bit clocks_started = 1'b0;
  bit checking = 1'b0;
  bit ending = 1'b0;
  int failures = 0;
  int failure_limit = 8;
  longint watchdog_ns = 200000;
  longint edge_count = 0;
  longint ring_edge_count = 0;

  // Failure reporting
  function automatic void fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("BENCH FAIL %s: %s (clk cycle %0d, %0.3f ns)", test_name, message, edge_count, $realtime);
    if (failures >= failure_limit && !ending) begin
      ending = 1'b1;
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $error("%s failed", test_name);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("note %s: %s (clk cycle %0d)", test_name, message, edge_count);
  endfunction

  // Clocks
  initial begin : clock_generator
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns * 0.5ns) clk = ~clk;
  end

  initial begin : ring_clock_generator
    wait (clocks_started);
    #(ring_phase_ns * 1ns);
    forever #(ring_period_ns * 0.5ns) ring_clk = ~ring_clk;
  end

  always @(posedge ring_clk)
    ring_edge_count <= ring_edge_count + 1;

  // Watchdog
  initial begin : watchdog
    wait (clocks_started);
    #(watchdog_ns * 1ns);
    fail($sformatf("watchdog: run still going after %0d ns", watchdog_ns));
    ending = 1'b1;
    $display("BENCH FAIL %s: watchdog", test_name);
    $error("%s hung", test_name);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Vector library

  logic [63:0] lib_in [0:MAX_FRAMES*IN_BEATS-1];
  logic [63:0] lib_out [0:MAX_FRAMES*OUT_BEATS-1];
  logic [15:0] lib_status [0:MAX_FRAMES-1];
  int lib_offset [0:MAX_FRAMES-1];
  int lib_syndrome [0:MAX_FRAMES-1];
  int lib_saturations [0:MAX_FRAMES-1];
  int lib_set [0:MAX_FRAMES-1];
  int lib_index [0:MAX_FRAMES-1];
  int lib_frames = 0;
  int set_first [0:SET_COUNT-1];
  int set_frames [0:SET_COUNT-1];

  function automatic string set_name(input int set);
    case (set)
      SET_WORKLOAD: return "workload";
      SET_CONVERGE: return "converge";
      SET_NOISY: return "noisy";
      SET_SATURATE: return "saturate";
      SET_OFFSET: return "offset";
      default: return "dr4";
    endcase
  endfunction

  function automatic string frame_label(input int frame);
    if (frame < 0 || frame >= lib_frames)
      return "no frame";
    return $sformatf("%s frame %0d", set_name(lib_set[frame]), lib_index[frame]);
  endfunction

  function automatic int set_frame(input int set, input int index);
    if (set_frames[set] == 0)
      return -1;
    return set_first[set] + (index % set_frames[set]);
  endfunction

  task automatic read_offsets(input string path, input int first, input int count);
    int file;
    int index;
    int value;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("bench: cannot open %s", path));
      return;
    end
    index = 0;
    while (!$feof(file) && index < count) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line.substr(0, 0) == "#" || (line.len() > 1 && line.substr(0, 1) == "//"))
        continue;
      if ($sscanf(line, "%d", value) == 1) begin
        lib_offset[first + index] = value;
        index++;
      end
    end
    $fclose(file);
    if (index != count)
      fail($sformatf("bench: %s lists %0d offsets for %0d frames", path, index, count));
  endtask

  // Frame table of meta.txt: the SYNDROME value and the saturation count of every frame
  task automatic read_meta(input string path, input int first, input int count);
    int file;
    int found;
    int frame;
    int seed_value;
    int offset;
    int channel_errors;
    int raw_minus_16;
    int sweeps;
    int status;
    int syndrome;
    int data_errors;
    int saturations;
    real es_n0;
    real scale;
    real full_scale;
    string converged;
    string stop_slot;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("bench: cannot open %s", path));
      return;
    end
    found = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "%d %d %f %f %d %d %d %s %s %d %h %h %d %f %d", frame, seed_value, es_n0, scale,
                  offset, channel_errors, raw_minus_16, converged, stop_slot, sweeps, status, syndrome,
                  data_errors, full_scale, saturations) == 15 && frame >= 0 && frame < count) begin
        lib_syndrome[first + frame] = syndrome;
        lib_saturations[first + frame] = saturations;
        if (16'(status) != lib_status[first + frame] || offset != lib_offset[first + frame])
          fail($sformatf("bench: %s disagrees with status.hex or offset.txt for frame %0d", path, frame));
        found++;
      end
    end
    $fclose(file);
    if (found != count)
      fail($sformatf("bench: %s describes %0d of %0d frames", path, found, count));
  endtask

  task automatic load_set(input int set);
    logic [31:0] words [0:MAX_FRAMES-1];
    string directory;
    int count;
    int first;
    if (set_frames[set] > 0)
      return;
    directory = {cases_dir, "/", set_name(set)};
    foreach (words[i])
      words[i] = '1;
    $readmemh({directory, "/status.hex"}, words);
    count = 0;
    while (count < MAX_FRAMES && words[count] !== '1)
      count++;
    first = lib_frames;
    if (count == 0 || first + count > MAX_FRAMES) begin
      fail($sformatf("bench: no usable vectors in %s", directory));
      finish_run();
    end

    // Beats, with a marker to find short files
    for (int i = first * IN_BEATS; i < (first + count) * IN_BEATS; i++)
      lib_in[i] = '1;
    for (int i = first * OUT_BEATS; i < (first + count) * OUT_BEATS; i++)
      lib_out[i] = '1;
    $readmemh({directory, "/in.hex"}, lib_in, first * IN_BEATS);
    $readmemh({directory, "/out.hex"}, lib_out, first * OUT_BEATS);
    if (lib_in[(first + count) * IN_BEATS - 1] === '1)
      fail($sformatf("bench: %s/in.hex is short of %0d frames", directory, count));
    if (lib_out[(first + count) * OUT_BEATS - 1] === '1)
      fail($sformatf("bench: %s/out.hex is short of %0d frames", directory, count));

    for (int i = 0; i < count; i++) begin
      lib_status[first + i] = words[i][15:0];
      lib_set[first + i] = set;
      lib_index[first + i] = i;
    end
    read_offsets({directory, "/offset.txt"}, first, count);
    read_meta({directory, "/meta.txt"}, first, count);
    set_first[set] = first;
    set_frames[set] = count;
    lib_frames = first + count;
  endtask

  // First frame of the library decoded with this offset, -1 for none
  function automatic int frame_with_offset(input int offset, input int skip = 0);
    for (int i = 0; i < lib_frames; i++)
      if (lib_offset[i] == offset) begin
        if (skip == 0)
          return i;
        skip--;
      end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Input driver
  //
  // Scenarios schedule jobs at absolute clk edges. The driver sets the inputs at
  // the falling edge before the rising edge that samples them, and idles with
  // random data and random in_sof whenever no job is due.

  typedef struct {
    longint start;
    longint stop;
    bit burst;
    bit burst_sof;
    int frame;
    int length;
    int gap_at;
    int sof_at;
  } job_t;

  job_t jobs[$];
  int drive_frame = -1;
  int drive_beat = -1;

  function automatic longint job_end(input job_t job);
    longint natural_end;
    natural_end = job.start + job.length + ((job.gap_at >= 0 && job.gap_at < job.length) ? 1 : 0);
    return (job.stop < natural_end) ? job.stop : natural_end;
  endfunction

  task automatic schedule(input job_t job);
    if (!job.burst && (job.frame < 0 || job.frame >= lib_frames))
      fail("bench: input job without a library frame");
    else if (job.start < edge_count + 2)
      fail($sformatf("bench: input job for edge %0d scheduled too late", job.start));
    else if (jobs.size() > 0 && job.start < job_end(jobs[jobs.size() - 1]))
      fail($sformatf("bench: input job at edge %0d overlaps the previous one", job.start));
    else
      jobs.push_back(job);
  endtask

  task automatic schedule_frame(input int frame, input longint start, input int gap_at = -1,
                                input int sof_at = -1, input int length = IN_BEATS);
    job_t job;
    job.start = start;
    job.stop = 64'h7FFF_FFFF_FFFF_FFFF;
    job.burst = 1'b0;
    job.burst_sof = 1'b0;
    job.frame = frame;
    job.length = length;
    job.gap_at = gap_at;
    job.sof_at = sof_at;
    schedule(job);
  endtask

  task automatic schedule_burst(input longint start, input int length, input bit first_sof);
    job_t job;
    job.start = start;
    job.stop = 64'h7FFF_FFFF_FFFF_FFFF;
    job.burst = 1'b1;
    job.burst_sof = first_sof;
    job.frame = -1;
    job.length = length;
    job.gap_at = -1;
    job.sof_at = -1;
    schedule(job);
  endtask

  // Stop every job from this edge on
  task automatic cut_jobs(input longint edge_target);
    for (int i = jobs.size() - 1; i >= 0; i--)
      if (jobs[i].start >= edge_target)
        jobs.delete(i);
      else if (jobs[i].stop > edge_target)
        jobs[i].stop = edge_target;
  endtask

  function automatic longint input_end();
    return (jobs.size() > 0) ? job_end(jobs[jobs.size() - 1]) : edge_count;
  endfunction

  longint driver_edge;
  longint driver_offset;
  int driver_beat;

  always @(negedge clk) begin : input_driver
    driver_edge = edge_count + 1;
    while (jobs.size() > 0 && driver_edge >= job_end(jobs[0]))
      void'(jobs.pop_front());
    in_valid = 1'b0;
    in_sof = 1'($urandom);
    in_data = {$urandom, $urandom};
    drive_frame = -1;
    drive_beat = -1;
    if (jobs.size() > 0 && driver_edge >= jobs[0].start) begin
      driver_offset = driver_edge - jobs[0].start;
      if (jobs[0].gap_at < 0 || driver_offset != jobs[0].gap_at) begin
        driver_beat = int'(driver_offset);
        if (jobs[0].gap_at >= 0 && driver_offset > jobs[0].gap_at)
          driver_beat--;
        in_valid = 1'b1;
        if (jobs[0].burst) begin
          in_sof = jobs[0].burst_sof && driver_beat == 0;
        end else begin
          in_sof = (driver_beat == 0) || (driver_beat == jobs[0].sof_at);
          in_data = lib_in[jobs[0].frame * IN_BEATS + driver_beat];
          drive_frame = jobs[0].frame;
          drive_beat = driver_beat;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register model
  //
  // Registers 0x2 to 0x9 are read from a snapshot up to 40 ring_clk cycles old,
  // so a read may return any value the counter held in that window. The model
  // keeps a short history of every change to judge such reads.

  typedef struct {
    int address;
    realtime time_ns;
    int value;
    bit known;
  } change_t;

  change_t history[$];
  int register_value [0:REG_COUNT-1];
  bit register_known [0:REG_COUNT-1];
  int settled_value [0:REG_COUNT-1];
  bit settled_known [0:REG_COUNT-1];

  function automatic void set_register(input int address, input int value, input bit known);
    if (register_value[address] == value && register_known[address] == known)
      return;
    register_value[address] = value;
    register_known[address] = known;
    history.push_back('{address, $realtime, value, known});
  endfunction

  function automatic void prune_history();
    while (history.size() > 0 && history[0].time_ns < $realtime - HISTORY_NS) begin
      settled_value[history[0].address] = history[0].value;
      settled_known[history[0].address] = history[0].known;
      void'(history.pop_front());
    end
  endfunction

  function automatic bit register_allows(input int address, input realtime landing, input int value,
                                         output string allowed);
    realtime window_start;
    int start_value;
    bit start_known;
    bit ok;
    string later;
    window_start = landing - SNAPSHOT_AGE * ring_period_ns - SNAPSHOT_SLACK_NS;
    start_value = settled_value[address];
    start_known = settled_known[address];
    ok = 1'b0;
    later = "";
    foreach (history[i]) begin
      if (history[i].address != address)
        continue;
      if (history[i].time_ns <= window_start) begin
        start_value = history[i].value;
        start_known = history[i].known;
      end else if (history[i].time_ns <= landing) begin
        if (!history[i].known || history[i].value == value)
          ok = 1'b1;
        later = {later, history[i].known ? $sformatf(" or %04h", history[i].value) : " or any"};
      end
    end
    if (!start_known || start_value == value)
      ok = 1'b1;
    allowed = {start_known ? $sformatf("%04h", start_value) : "any", later};
    return ok;
  endfunction

  function automatic void clear_registers();
    for (int address = REG_FRAMES_DECODED; address <= REG_LAST_STATUS; address++)
      set_register(address, 0, 1'b1);
  endfunction

  function automatic void bump_register(input int address, input bit saturate);
    int value;
    value = register_value[address] + 1;
    if (value > 16'hFFFF)
      value = saturate ? 16'hFFFF : 0;
    set_register(address, value, 1'b1);
  endfunction

  // Offset tracking: the ring's CONTROL value and when it last changed
  int ring_control = 1;
  realtime ring_control_time = 0;
  realtime clk_release_time = 0;
  realtime ring_release_time = 0;

  function automatic int clk_offset_now();
    realtime settle;
    settle = SETTLE_RING_CYCLES * ring_period_ns;
    if ($realtime - ring_control_time < settle || $realtime - clk_release_time < settle)
      return -2;
    return ring_control;
  endfunction

  // ---------------------------------------------------------------------------
  // Frame rules model
  //
  // Runs on the rising edge with the same inputs as the tile and predicts the
  // accepted frames, their output, the drop counters and the status words.

  typedef struct {
    longint accept_edge;
    int frame;
    int number;
    logic [15:0] status;
  } expect_t;

  expect_t expected[$];
  expect_t decode_starts[$];
  int reset_edges = 0;
  bit reset_seen = 1'b0;
  bit in_frame = 1'b0;
  int beat_index = 0;
  int frame_payload = -1;
  bit payload_ok = 1'b0;
  longint accept_edge = 0;
  bit have_accept = 1'b0;
  int frame_count = 0;
  int frame_number = 0;
  int latched_offset = -1;
  expect_t finished_frame;

  always @(posedge clk) begin : frame_model
    edge_count = edge_count + 1;
    prune_history();
    if (!rst_n) begin
      reset_seen = 1'b1;
      reset_edges = 0;
      in_frame = 1'b0;
      have_accept = 1'b0;
      frame_count = 0;
      expected.delete();
      decode_starts.delete();
      clear_registers();
      clk_release_time = $realtime;
    end else begin
      reset_seen = 1'b0;
      if (reset_edges < RESET_CYCLES)
        reset_edges++;
      if (reset_edges == 1)
        clk_release_time = $realtime;
      if (reset_edges >= RESET_CYCLES)
        apply_frame_rules();

      // Offset latch, with SATURATION_COUNT and SYNDROME open until the output starts
      if (in_frame && edge_count == accept_edge + FIRST_SWEEP) begin
        latched_offset = clk_offset_now();
        set_register(REG_SATURATION_COUNT, register_value[REG_SATURATION_COUNT], 1'b0);
        set_register(REG_SYNDROME, register_value[REG_SYNDROME], 1'b0);
      end

      // Output start of a decoded frame
      if (decode_starts.size() > 0 && edge_count == decode_starts[0].accept_edge + LATENCY) begin
        finished_frame = decode_starts.pop_front();
        bump_register(REG_FRAMES_DECODED, 1'b0);
        if (finished_frame.status[15])
          bump_register(REG_FRAMES_CONVERGED, 1'b0);
        set_register(REG_SATURATION_COUNT, (register_value[REG_SATURATION_COUNT] +
                     int'(lib_saturations[finished_frame.frame] != 0)) % 65536, 1'b1);
        set_register(REG_SYNDROME, lib_syndrome[finished_frame.frame], 1'b1);
        set_register(REG_LAST_STATUS, finished_frame.status, 1'b1);
      end
    end
  end

  task automatic drop_beat(input bit with_sof);
    bump_register(REG_BEATS_DROPPED, 1'b1);
    if (with_sof)
      bump_register(REG_FRAMES_DROPPED, 1'b0);
  endtask

  task automatic apply_frame_rules();
    expect_t entry;
    if (in_frame) begin
      if (!in_valid || in_sof) begin
        // Abort: the frame counts as dropped, and an in_sof that caused it is rejected
        in_frame = 1'b0;
        bump_register(REG_FRAMES_DROPPED, 1'b0);
        if (in_valid)
          drop_beat(1'b1);
      end else begin
        beat_index++;
        if (drive_frame != frame_payload || drive_beat != beat_index)
          payload_ok = 1'b0;
        if (beat_index == IN_BEATS - 1) begin
          in_frame = 1'b0;
          if (!payload_ok)
            fail($sformatf("bench: accepted frame %0d carries no whole library frame", frame_number));
          else if (latched_offset == -2)
            fail($sformatf("bench: offset not settled at the first sweep of frame %0d", frame_number));
          else if (latched_offset != lib_offset[frame_payload])
            fail($sformatf("bench: frame %0d decodes with offset %0d but %s needs %0d",
                           frame_number, latched_offset, frame_label(frame_payload),
                           lib_offset[frame_payload]));
          else begin
            entry.accept_edge = accept_edge;
            entry.frame = frame_payload;
            entry.number = frame_number;
            entry.status = lib_status[frame_payload] | 16'(frame_number[7:0]);
            expected.push_back(entry);
            decode_starts.push_back(entry);
          end
        end
      end
    end else if (in_valid) begin
      if (in_sof && (!have_accept || edge_count - accept_edge >= SPACING)) begin
        in_frame = 1'b1;
        beat_index = 0;
        frame_payload = drive_frame;
        payload_ok = drive_frame >= 0 && drive_beat == 0;
        accept_edge = edge_count;
        have_accept = 1'b1;
        frame_number = frame_count;
        frame_count++;
        latched_offset = -1;
      end else begin
        drop_beat(in_sof);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Output checker
  //
  // Looks at the outputs at the falling edge, which gives the values that the
  // collector samples at the next rising edge (edge_count + 1).

  bit monitor_active = 1'b0;
  int monitor_beat = 0;
  expect_t monitor_frame;
  int frame_errors = 0;
  string first_error = "";
  longint monitor_edge;
  longint last_sof_edge = -1;
  longint latency;
  longint latency_max = 0;
  longint latency_min = 64'h7FFF_FFFF_FFFF_FFFF;
  int latency_frames = 0;
  longint spacing_max = 0;
  int frames_checked = 0;
  logic [63:0] expected_data;

  always @(negedge clk) begin : output_checker
    monitor_edge = edge_count + 1;
    if (!checking) begin
      monitor_active = 1'b0;
    end else if (reset_seen) begin
      if (out_valid !== 1'b0 || out_sof !== 1'b0 || out_status !== 16'h0)
        fail($sformatf("outputs not idle in clk reset: out_valid %b out_sof %b out_status %h",
                       out_valid, out_sof, out_status));
      if (monitor_active)
        note($sformatf("frame %0d cut by clk reset at beat %0d", monitor_frame.number, monitor_beat));
      monitor_active = 1'b0;
    end else if (!rst_n) begin
      // Reset asserted since the last rising edge: the old beat may still show
    end else begin
      if (!monitor_active) begin
        if (out_valid === 1'b1) begin
          if (expected.size() == 0)
            fail($sformatf("output beat at edge %0d with no frame due", monitor_edge));
          else if (out_sof !== 1'b1)
            fail($sformatf("frame %0d output starts without out_sof", expected[0].number));
          else
            start_frame_check();
        end else begin
          if (out_sof !== 1'b0 || out_status !== 16'h0 || out_valid !== 1'b0)
            fail($sformatf("idle outputs not quiet: out_valid %b out_sof %b out_status %h",
                           out_valid, out_sof, out_status));
          if (expected.size() > 0 && monitor_edge > expected[0].accept_edge + LATENCY_BOUND) begin
            fail($sformatf("frame %0d (%s) gave no output within %0d cycles", expected[0].number,
                           frame_label(expected[0].frame), LATENCY_BOUND));
            void'(expected.pop_front());
          end
        end
      end
      if (monitor_active)
        check_beat();
    end
  end

  task automatic start_frame_check();
    monitor_frame = expected.pop_front();
    monitor_active = 1'b1;
    monitor_beat = 0;
    frame_errors = 0;
    first_error = "";
    latency = monitor_edge - monitor_frame.accept_edge;
    if (latency != LATENCY)
      fail($sformatf("frame %0d latency %0d cycles, expected exactly %0d (bound %0d)",
                     monitor_frame.number, latency, LATENCY, LATENCY_BOUND));
    if (latency > latency_max)
      latency_max = latency;
    if (latency < latency_min)
      latency_min = latency;
    latency_frames++;
    if (last_sof_edge >= 0 && monitor_edge - last_sof_edge > spacing_max)
      spacing_max = monitor_edge - last_sof_edge;
    last_sof_edge = monitor_edge;
  endtask

  task automatic check_beat();
    expected_data = lib_out[monitor_frame.frame * OUT_BEATS + monitor_beat];
    if (out_valid !== 1'b1) begin
      fail($sformatf("frame %0d (%s) out_valid low at beat %0d", monitor_frame.number,
                     frame_label(monitor_frame.frame), monitor_beat));
      monitor_active = 1'b0;
      return;
    end
    if (out_sof !== (monitor_beat == 0) || out_status !== monitor_frame.status || out_data !== expected_data) begin
      if (frame_errors == 0)
        first_error = $sformatf("beat %0d: out_data %h expected %h, out_status %h expected %h, out_sof %b",
                                monitor_beat, out_data, expected_data, out_status, monitor_frame.status, out_sof);
      frame_errors++;
    end
    monitor_beat++;
    if (monitor_beat == OUT_BEATS) begin
      monitor_active = 1'b0;
      frames_checked++;
      if (frame_errors > 0)
        fail($sformatf("frame %0d (%s) %0d of %0d beats wrong, first at %s", monitor_frame.number,
                       frame_label(monitor_frame.frame), frame_errors, OUT_BEATS, first_error));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Ring master and monitor
  //
  // The bench is the only other stage of the ring: it drives ring_in at the
  // falling edge of ring_clk, samples ring_out at the falling edge, and expects
  // every packet back exactly 30 cycles after it went in.

  typedef struct packed {
    logic done;
    logic [15:0] data;
    logic [3:0] address;
    logic [6:0] hops;
    logic write;
    logic start;
  } packet_t;

  localparam int CHECK_EXACT = 0;
  localparam int CHECK_HISTORY = 1;

  typedef struct {
    packet_t packet;
    longint due_edge;
    int id;
    int check;
    realtime landing;
  } return_t;

  packet_t transmit_queue[$];
  int transmit_ids[$];
  return_t returns[$];
  packet_t ring_result [0:255];
  bit ring_finished [0:255];
  bit ring_lost [0:255];
  int ring_next_id = 0;

  bit transmit_active = 1'b0;
  int transmit_bit = 0;
  packet_t transmit_packet;
  int transmit_id = 0;
  longint transmit_start_edge = 0;
  realtime transmit_start_time = 0;
  bit ring_reset_seen = 1'b0;

  function automatic packet_t make_packet(input bit write, input int hops, input int address,
                                          input logic [15:0] data, input bit done = 1'b0);
    packet_t packet;
    packet.start = 1'b1;
    packet.write = write;
    packet.hops = 7'(hops);
    packet.address = 4'(address);
    packet.data = data;
    packet.done = done;
    return packet;
  endfunction

  function automatic string packet_text(input packet_t packet);
    return $sformatf("{%s hops %0d address %0h data %04h done %b}", packet.write ? "write" : "read",
                     packet.hops, packet.address, packet.data, packet.done);
  endfunction

  task automatic ring_post(input packet_t packet, output int id);
    id = ring_next_id;
    ring_next_id++;
    ring_finished[id % 256] = 1'b0;
    ring_lost[id % 256] = 1'b0;
    transmit_queue.push_back(packet);
    transmit_ids.push_back(id);
  endtask

  // Polled on the ring clock: a wait on the flag itself would give every call
  // site its own trigger, which the simulator then evaluates on every clk edge.
  task automatic ring_wait(input int id, output packet_t result, output bit lost);
    while (!ring_finished[id % 256])
      @(posedge ring_clk);
    result = ring_result[id % 256];
    lost = ring_lost[id % 256];
  endtask

  // A packet that does not come back is reported by the ring monitor
  task automatic ring_transfer(input packet_t packet, output packet_t result);
    int id;
    bit lost;
    ring_post(packet, id);
    ring_wait(id, result, lost);
  endtask

  task automatic ring_read(input int address, output logic [15:0] value);
    packet_t result;
    ring_transfer(make_packet(1'b0, 0, address, 16'h0), result);
    value = result.data;
  endtask

  task automatic ring_write(input int address, input logic [15:0] value);
    packet_t result;
    ring_transfer(make_packet(1'b1, 0, address, value), result);
  endtask

  task automatic ring_check(input int address);
    logic [15:0] value;
    ring_read(address, value);
  endtask

  function automatic void finish_packet(input int id, input packet_t packet, input bit lost);
    ring_result[id % 256] = packet;
    ring_lost[id % 256] = lost;
    ring_finished[id % 256] = 1'b1;
  endfunction

  // Node behaviour when the 30th bit arrives
  function automatic void land_packet(input packet_t packet, input int id, input longint start_edge);
    return_t entry;
    entry.packet = packet;
    entry.due_edge = start_edge + RING_DELAY;
    entry.id = id;
    entry.check = CHECK_EXACT;
    entry.landing = $realtime + ring_period_ns * 0.5;
    if (!packet.done) begin
      if (packet.hops != 0) begin
        entry.packet.hops = packet.hops - 1;
      end else begin
        entry.packet.done = 1'b1;
        if (packet.write) begin
          if (packet.address == REG_CONTROL) begin
            ring_control = int'(packet.data[1:0]);
            ring_control_time = entry.landing;
          end
        end else begin
          case (int'(packet.address))
            REG_ID: entry.packet.data = ID_VALUE;
            REG_CONTROL: entry.packet.data = 16'(ring_control);
            REG_FRAMES_DECODED, REG_FRAMES_CONVERGED, REG_FRAMES_DROPPED, REG_BEATS_DROPPED,
            REG_HAZARD_COUNT, REG_SATURATION_COUNT, REG_SYNDROME, REG_LAST_STATUS: begin
              entry.check = CHECK_HISTORY;
              if (entry.landing < clk_release_time + SETTLE_RING_CYCLES * ring_period_ns ||
                  entry.landing < ring_release_time + SETTLE_RING_CYCLES * ring_period_ns)
                fail($sformatf("bench: counter read of address %0h lands too soon after a reset",
                               packet.address));
            end
            default: entry.packet.data = 16'h0;
          endcase
        end
      end
    end
    returns.push_back(entry);
  endfunction

  // Ring edges since the reset released; the first two are not sampled
  int ring_release_edges = 0;

  always @(posedge ring_clk) begin : ring_release_count
    if (!ring_rst_n)
      ring_release_edges <= 0;
    else if (ring_release_edges < 3)
      ring_release_edges <= ring_release_edges + 1;
  end

  always @(posedge ring_clk) begin : ring_reset_model
    if (!ring_rst_n) begin
      ring_reset_seen <= 1'b1;
      ring_control = 1;
      ring_control_time = $realtime;
      ring_release_time = $realtime;
      while (returns.size() > 0) begin
        finish_packet(returns[0].id, returns[0].packet, 1'b1);
        void'(returns.pop_front());
      end
    end else begin
      ring_reset_seen <= 1'b0;
    end
  end

  always @(negedge ring_clk) begin : ring_transmitter
    ring_in = 1'b0;
    if (!ring_rst_n) begin
      if (transmit_active) begin
        finish_packet(transmit_id, transmit_packet, 1'b1);
        transmit_active = 1'b0;
      end
    end else begin
      if (!transmit_active && transmit_queue.size() > 0 && ring_release_edges >= 2) begin
        transmit_packet = transmit_queue.pop_front();
        transmit_id = transmit_ids.pop_front();
        transmit_active = 1'b1;
        transmit_bit = 0;
        transmit_start_edge = ring_edge_count + 1;
        transmit_start_time = $realtime;
      end
      if (transmit_active) begin
        ring_in = transmit_packet[transmit_bit];
        if (transmit_bit == RING_BITS - 1) begin
          land_packet(transmit_packet, transmit_id, transmit_start_edge);
          transmit_active = 1'b0;
        end
        transmit_bit++;
      end
    end
  end

  bit receive_active = 1'b0;
  int receive_count = 0;
  logic [RING_BITS-1:0] receive_bits;
  longint receive_edge = 0;
  longint ring_monitor_edge;
  return_t arrival;
  string allowed_text;

  always @(negedge ring_clk) begin : ring_monitor
    ring_monitor_edge = ring_edge_count + 1;
    if (!checking) begin
      receive_active = 1'b0;
    end else if (ring_reset_seen) begin
      if (ring_out !== 1'b0)
        fail("ring_out not 0 in ring reset");
      receive_active = 1'b0;
    end else if (!ring_rst_n) begin
      receive_active = 1'b0;
    end else if (receive_active) begin
      receive_bits[receive_count] = ring_out;
      receive_count++;
      if (receive_count == RING_BITS) begin
        receive_active = 1'b0;
        compare_packet(packet_t'(receive_bits));
      end
    end else if (ring_out === 1'b1) begin
      receive_active = 1'b1;
      receive_bits = '0;
      receive_bits[0] = 1'b1;
      receive_count = 1;
      receive_edge = ring_monitor_edge;
    end else begin
      if (ring_out !== 1'b0)
        fail("ring_out unknown while idle");
      if (returns.size() > 0 && returns[0].due_edge < ring_monitor_edge) begin
        fail($sformatf("ring packet %s did not come back", packet_text(returns[0].packet)));
        finish_packet(returns[0].id, returns[0].packet, 1'b1);
        void'(returns.pop_front());
      end
    end
  end

  task automatic compare_packet(input packet_t packet);
    packet_t expected_packet;
    if (returns.size() == 0) begin
      fail($sformatf("unexpected ring packet %s", packet_text(packet)));
      return;
    end
    arrival = returns.pop_front();
    expected_packet = arrival.packet;
    if (receive_edge != arrival.due_edge)
      fail($sformatf("ring packet %s came back after %0d cycles, expected %0d", packet_text(packet),
                     receive_edge - (arrival.due_edge - RING_DELAY), RING_DELAY));
    if (arrival.check == CHECK_HISTORY) begin
      if (!register_allows(int'(expected_packet.address), arrival.landing, int'(packet.data), allowed_text))
        fail($sformatf("read of register %0h gave %04h, expected %s", expected_packet.address,
                       packet.data, allowed_text));
      expected_packet.data = packet.data;
    end
    if (packet !== expected_packet)
      fail($sformatf("ring packet came back as %s, expected %s", packet_text(packet),
                     packet_text(expected_packet)));
    finish_packet(arrival.id, packet, 1'b0);
  endtask

  task automatic ring_idle();
    wait (transmit_queue.size() == 0 && !transmit_active && returns.size() == 0);
  endtask

  // ---------------------------------------------------------------------------
  // Scenario building blocks

  // Returns at a falling edge, where edge_count is settled
  task automatic wait_until(input longint edge_target);
    while (edge_count < edge_target)
      @(negedge clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Random whole number in [low, high]
  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Generator of the reset_both reset point, apart from the stimulus
  int unsigned reset_draw_state;

  function automatic int pick_reset_point(input int low, input int high);
    int unsigned value;
    reset_draw_state += 32'h9E37_79B9;
    value = reset_draw_state;
    value = (value ^ (value >> 16)) * 32'h85EB_CA6B;
    value = (value ^ (value >> 13)) * 32'hC2B2_AE35;
    value = value ^ (value >> 16);
    return low + int'(value % (high - low + 1));
  endfunction

  // Reset edges away from the clock edges, at 0.4 of the period after a rising edge
  task automatic clk_reset(input longint assert_edge, output longint release_edge);
    wait_until(assert_edge - 1);
    @(posedge clk);
    #(clk_period_ns * 0.4ns);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(clk_period_ns * 0.4ns);
    rst_n = 1'b1;
    release_edge = edge_count;
  endtask

  task automatic ring_reset();
    @(posedge ring_clk);
    #(ring_period_ns * 0.4ns);
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #(ring_period_ns * 0.4ns);
    ring_rst_n = 1'b1;
  endtask

  // Both resets together, asserted at a moment well away from both clocks' edges
  task automatic both_reset(output longint release_edge);
    @(posedge ring_clk);
    #(ring_period_ns * 0.3ns);
    @(posedge clk);
    #(clk_period_ns * 0.4ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(clk_period_ns * RESET_CYCLES * 1ns);
    rst_n = 1'b1;
    release_edge = edge_count;
    #((ring_period_ns - clk_period_ns) * RESET_CYCLES * 1ns);
    ring_rst_n = 1'b1;
  endtask

  // Input, decode and ring traffic finished
  task automatic wait_quiet();
    wait_until(input_end() + 2);
    while (in_frame || decode_starts.size() > 0 || expected.size() > 0 || monitor_active)
      @(negedge clk);
    ring_idle();
  endtask

  // Addresses 0 to last back to back, then HAZARD_COUNT once more
  task automatic read_registers(input int last, output logic [15:0] hazard_count);
    int ids [0:REG_COUNT];
    packet_t result;
    bit lost;
    for (int address = 0; address <= last; address++)
      ring_post(make_packet(1'b0, 0, address, 16'h0), ids[address]);
    ring_post(make_packet(1'b0, 0, REG_HAZARD_COUNT, 16'h0), ids[last + 1]);
    for (int i = 0; i <= last + 1; i++) begin
      ring_wait(ids[i], result, lost);
      if (lost)
        fail($sformatf("register read of address %0h lost", (i > last) ? REG_HAZARD_COUNT : i));
    end
    hazard_count = result.data;
  endtask

  task automatic check_registers();
    logic [15:0] hazard_count;
    read_registers(REG_COUNT - 1, hazard_count);
  endtask

  // Until no register has changed for longer than a snapshot can be old
  task automatic wait_settled();
    realtime last_change;
    realtime settled;
    last_change = (clk_release_time > ring_release_time) ? clk_release_time : ring_release_time;
    if (ring_control_time > last_change)
      last_change = ring_control_time;
    foreach (history[i])
      if (history[i].time_ns > last_change)
        last_change = history[i].time_ns;
    settled = last_change + SNAPSHOT_AGE * ring_period_ns + SNAPSHOT_SLACK_NS;
    if (settled > $realtime)
      #((settled - $realtime) * 1ns);
  endtask

  // End of every run. The closing reads go out during the last output, as
  // soon as its counter updates are older than any snapshot can be.
  task automatic end_run();
    logic [15:0] hazard_count;
    wait_until(input_end() + 2);
    while (in_frame || decode_starts.size() > 0)
      @(negedge clk);
    wait_settled();
    read_registers(REG_LAST_STATUS, hazard_count);
    wait_quiet();
    if (hazard_count !== 16'h0)
      fail($sformatf("HAZARD_COUNT %0d at the end of the run", hazard_count));
    finish_run();
  endtask

  task automatic finish_run();
    ending = 1'b1;
    if (latency_frames > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
      if (latency_max > LATENCY_BOUND)
        fail($sformatf("latency %0d above the bound %0d", latency_max, LATENCY_BOUND));
      if (latency_max != latency_min)
        fail($sformatf("latency differs between frames: %0d to %0d", latency_min, latency_max));
    end else begin
      fail("no frame was decoded");
    end
    if (test_name == "workload" && spacing_max > 0)
      $display("FIGURE frame_spacing_cycles %0d", spacing_max);
    $display("note %s: %0d frames checked, %0d clk cycles", test_name, frames_checked, edge_count);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
      $error("%s failed", test_name);
    end
    $finish;
  endtask

  // Frames of one set back to back at the minimum spacing
  task automatic run_back_to_back(input int set, input int first, input int count, input longint start);
    for (int k = 0; k < count; k++)
      schedule_frame(set_frame(set, first + k), start + longint'(k) * SPACING);
  endtask

  // Reads during traffic, judged against the register history
  task automatic reads_during_traffic(input longint until_edge);
    while (edge_count + 3000 < until_edge) begin
      ring_check(REG_ID);
      ring_check(REG_FRAMES_DECODED);
      ring_check(REG_LAST_STATUS);
      ring_check(REG_BEATS_DROPPED);
      wait_until(edge_count + pick(1500, 4000));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  // Frames 1 to 3 of the set at the spacing: an early finish after slot 25, a
  // frame that never converges and an early finish after slot 19. The middle
  // one takes over from a decode in progress and hands over to the next, so a
  // frame follows an early finish and one follows a full decode; every later
  // frame has the same schedule.
  task automatic test_workload();
    longint start;
    load_set(SET_WORKLOAD);
    start = edge_count + 40;
    run_back_to_back(SET_WORKLOAD, WORKLOAD_FIRST, WORKLOAD_FRAMES, start);
    reads_during_traffic(start + longint'(WORKLOAD_FRAMES - 1) * SPACING + LATENCY);
    end_run();
  endtask

  // Register access over the ring, kept clear of the offset latch of any frame
  task automatic ring_protocol();
    packet_t result;
    logic [15:0] value;
    int ids [0:5];
    bit lost;

    // Identity and unused addresses
    ring_read(REG_ID, value);
    for (int address = 10; address < REG_COUNT; address++)
      ring_check(address);

    // CONTROL
    ring_write(REG_CONTROL, 16'hFFFF);
    ring_check(REG_CONTROL);
    ring_write(REG_CONTROL, 16'h0000);
    ring_check(REG_CONTROL);
    ring_write(REG_CONTROL, 16'hABCE);
    ring_check(REG_CONTROL);

    // Writes to read-only and unused addresses change nothing
    ring_write(REG_ID, 16'h1234);
    ring_write(REG_FRAMES_DECODED, 16'hFFFF);
    ring_write(REG_HAZARD_COUNT, 16'h00FF);
    ring_write(REG_LAST_STATUS, 16'h5555);
    ring_write(12, 16'hFFFF);
    ring_check(REG_ID);
    ring_check(REG_FRAMES_DECODED);
    ring_check(REG_HAZARD_COUNT);
    ring_check(REG_LAST_STATUS);
    ring_check(12);
    ring_check(REG_CONTROL);

    // Packets for other tiles and packets already served pass through
    ring_transfer(make_packet(1'b1, 1, REG_CONTROL, 16'h0001), result);
    ring_transfer(make_packet(1'b0, 127, REG_ID, 16'h9876), result);
    ring_transfer(make_packet(1'b1, 0, REG_CONTROL, 16'h0003, 1'b1), result);
    ring_transfer(make_packet(1'b0, 0, REG_ID, 16'h0000, 1'b1), result);
    ring_check(REG_CONTROL);

    // Back to back packets with no idle bit between them
    ring_post(make_packet(1'b0, 0, REG_ID, 16'h0), ids[0]);
    ring_post(make_packet(1'b1, 0, REG_CONTROL, 16'h0003), ids[1]);
    ring_post(make_packet(1'b0, 0, REG_CONTROL, 16'h0), ids[2]);
    ring_post(make_packet(1'b0, 2, REG_CONTROL, 16'h0), ids[3]);
    ring_post(make_packet(1'b1, 0, REG_CONTROL, 16'h0001), ids[4]);
    ring_post(make_packet(1'b0, 0, REG_CONTROL, 16'h0), ids[5]);
    for (int i = 0; i < 6; i++) begin
      ring_wait(ids[i], result, lost);
      if (lost)
        fail("back to back ring packet lost");
    end
  endtask

  // The earliest finish, then a frame that never converges, back to back.
  // Register access runs during the second decode. The other frames of the
  // sets are the decoded frames of other runs: a finish one slot later in
  // frames, full scale LLRs in abort_load, LLRs too small to saturate in
  // reset_both and the directed frame in reset_ring.
  task automatic test_sets();
    longint start;
    int frames [0:1];
    load_set(SET_CONVERGE);
    load_set(SET_NOISY);
    frames[0] = set_frame(SET_CONVERGE, 0);
    frames[1] = set_frame(SET_NOISY, 0);
    start = edge_count + 40;
    foreach (frames[k]) begin
      note($sformatf("frame %0d is %s", k, frame_label(frames[k])));
      if (k > 0 && frames[k] <= frames[k - 1])
        fail($sformatf("bench: frame %0d of the run repeats library frame %0d", k, frames[k]));
      schedule_frame(frames[k], start + longint'(k) * SPACING);
    end
    reads_during_traffic(start + SPACING);
    wait_until(start + SPACING + FIRST_SWEEP + 20);
    ring_protocol();
    if (ring_control != 1)
      fail("bench: CONTROL not restored");
    end_run();
  endtask

  // The last three frames of the offset set, which change the offset from frame
  // to frame, with each write made during the decode of the frame before
  task automatic test_offset();
    longint start;
    longint latch;
    int count;
    int first;
    int frame;
    load_set(SET_OFFSET);
    first = (set_frames[SET_OFFSET] > 3) ? set_frames[SET_OFFSET] - 3 : 0;
    count = set_frames[SET_OFFSET] - first;
    frame = set_frame(SET_OFFSET, first);
    if (lib_offset[frame] != 1) begin
      ring_write(REG_CONTROL, 16'(lib_offset[frame]));
      wait_ring(SETTLE_RING_CYCLES);
    end
    start = edge_count + 40;
    for (int k = 0; k < count; k++)
      schedule_frame(set_frame(SET_OFFSET, first + k), start + longint'(k) * SPACING);
    for (int k = 1; k < count; k++) begin
      frame = set_frame(SET_OFFSET, first + k);
      latch = start + longint'(k) * SPACING + FIRST_SWEEP;
      // Odd frames get the write just after the previous frame latched, even ones late,
      // but still more than 40 ring_clk cycles before their own first sweep
      if (k % 2 == 1)
        wait_until(latch - SPACING - 150);
      else
        wait_until(latch - 1000 - pick(0, 200));
      ring_write(REG_CONTROL, 16'(lib_offset[frame]));
      ring_check(REG_CONTROL);
    end
    end_run();
  endtask

  // Drop counters read in a quiet moment of the input
  task automatic counters_now(input string label);
    logic [15:0] frames_dropped;
    logic [15:0] beats_dropped;
    wait_ring(SNAPSHOT_AGE);
    ring_read(REG_FRAMES_DROPPED, frames_dropped);
    ring_read(REG_BEATS_DROPPED, beats_dropped);
    note($sformatf("%s: FRAMES_DROPPED %0d BEATS_DROPPED %0d", label, frames_dropped, beats_dropped));
  endtask

  // Frame rules: every violation, idle gaps and the drop counters
  task automatic test_frames();
    longint start;
    longint last;
    load_set(SET_WORKLOAD);
    load_set(SET_CONVERGE);
    start = edge_count + 200;

    // Stray beats, then a frame cut by a gap after its first sweep started. A
    // gap before the first sweep is the abort_load run's case.
    schedule_burst(start - 150, 5, 1'b0);
    schedule_frame(set_frame(SET_WORKLOAD, 0), start, 3000);
    wait_until(start + IN_BEATS + 400);
    counters_now("stray beats, gap at beat 3000");

    // One cycle early counted from the aborted frame, then accepted at exactly
    // one spacing and aborted by an in_sof at beat 2000
    schedule_burst(start + SPACING - 1, 1, 1'b1);
    schedule_frame(set_frame(SET_WORKLOAD, 1), start + SPACING, -1, 2000);
    wait_until(start + SPACING + IN_BEATS + 400);
    counters_now("early in_sof, in_sof at beat 2000");

    // The finish one slot after the earliest, decoded after an idle gap, then
    // an in_sof straight after its last beat, stray beats and an early in_sof
    last = start + 2 * SPACING + 300;
    schedule_frame(set_frame(SET_CONVERGE, 1), last);
    schedule_frame(set_frame(SET_WORKLOAD, 0), last + IN_BEATS, -1, -1, 300);
    schedule_burst(last + IN_BEATS + 320, 3, 1'b0);
    schedule_burst(last + IN_BEATS + 340, 100, 1'b1);
    wait_until(last + IN_BEATS + 800);
    counters_now("in_sof straight after a frame, stray beats, early in_sof");
    end_run();
  endtask

  // A frame cut by a gap in the cycle in which the loader completes one of its
  // positions, then a frame of full scale LLRs at one spacing, which must
  // decode normally. After an idle input the loader completes positions 0, 1
  // and 10 six cycles after their last beat, so the gap lands there for those
  // positions.
  task automatic test_abort_load();
    longint start;
    int position;
    position = 1;
    void'($value$plusargs("position=%d", position));
    load_set(SET_WORKLOAD);
    load_set(SET_SATURATE);
    start = edge_count + 40;
    schedule_frame(set_frame(SET_WORKLOAD, 0), start, POSITION_BEATS * (position + 1) + 6);
    schedule_frame(set_frame(SET_SATURATE, 1), start + SPACING);
    end_run();
  endtask

  // Offset and a frame to decode with it: the first library frame whose offset is not 1
  int other_offset = 1;
  int other_frame = -1;
  int other_frame_second = -1;

  task automatic pick_other_offset();
    load_set(SET_WORKLOAD);
    load_set(SET_OFFSET);
    for (int offset = 0; offset < 4; offset++)
      if (offset != 1 && frame_with_offset(offset) >= 0 && other_frame < 0) begin
        other_offset = offset;
        other_frame = frame_with_offset(offset);
        other_frame_second = frame_with_offset(offset, 1);
        if (other_frame_second < 0)
          other_frame_second = other_frame;
      end
    if (other_frame < 0)
      fail("bench: no frame with an offset other than 1");
    ring_write(REG_CONTROL, 16'(other_offset));
    wait_ring(SETTLE_RING_CYCLES);
  endtask

  task automatic test_reset_clk();
    longint start;
    longint assert_edge;
    longint release_edge;
    pick_other_offset();

    // Sweep, checked by the first frame, which must decode with the last offset
    reset_sweep(other_offset);
    wait_ring(SETTLE_RING_CYCLES);

    // Reset during one frame's output and the next frame's input, with beats
    // in the reset and an in_sof at the third edge after it
    start = edge_count + 40;
    schedule_frame(other_frame, start);
    schedule_frame(other_frame_second, start + SPACING);
    assert_edge = start + LATENCY + pick(0, OUT_BEATS - 10);
    cut_jobs(assert_edge + 2);
    schedule_burst(assert_edge + 2, RESET_CYCLES + 1, 1'b1);
    schedule_burst(assert_edge + RESET_CYCLES + 3, 1, 1'b1);
    schedule_frame(other_frame, assert_edge + RESET_CYCLES + 4);
    clk_reset(assert_edge, release_edge);
    if (release_edge != assert_edge + RESET_CYCLES)
      fail("bench: clk reset timing");
    wait_ring(SETTLE_RING_CYCLES);
    check_registers();

    // Reset during the decode of the next frame, with the offset set back to 1 meanwhile
    start = release_edge + RESET_CYCLES + SPACING;
    schedule_frame(other_frame_second, start);
    wait_until(start + FIRST_SWEEP + 300);
    ring_write(REG_CONTROL, 16'h0001);
    assert_edge = start + IN_BEATS + pick(100, 3000);
    schedule_burst(assert_edge + RESET_CYCLES + 3, 1, 1'b1);
    schedule_frame(set_frame(SET_WORKLOAD, 0), assert_edge + RESET_CYCLES + 4);
    clk_reset(assert_edge, release_edge);
    wait_ring(SETTLE_RING_CYCLES);
    check_registers();
    end_run();
  endtask

  task automatic test_reset_ring();
    longint start;
    int id;
    int ids [0:1];
    bit lost;
    packet_t result;
    pick_other_offset();
    load_set(SET_DR4);

    // Frame 0 latches the other offset, frame 1 (the directed frame of the
    // dr4 set) starts after the ring reset
    start = edge_count + 40;
    schedule_frame(other_frame, start);
    schedule_frame(set_frame(SET_DR4, 0), start + SPACING);
    wait_until(start + FIRST_SWEEP + pick(300, SPACING - 3000));

    // Ring reset with a read inside the node, then packets in the first cycle after
    ring_post(make_packet(1'b0, 0, REG_ID, 16'h0), id);
    wait (transmit_active && transmit_id == id);
    wait_ring(pick(5, 25));
    fork
      ring_reset();
      begin
        wait (!ring_rst_n);
        ring_post(make_packet(1'b0, 0, REG_ID, 16'h0), ids[0]);
        ring_post(make_packet(1'b0, 0, REG_CONTROL, 16'h0), ids[1]);
      end
    join
    ring_wait(id, result, lost);
    if (!lost)
      fail("ring packet survived a ring reset");
    ring_wait(ids[0], result, lost);
    if (lost)
      fail("ring packet at the first accepted edge after the ring reset lost");
    ring_wait(ids[1], result, lost);
    wait_ring(SETTLE_RING_CYCLES);
    check_registers();

    // Ring reset with a write inside the node during frame 1's decode
    wait_until(start + SPACING + FIRST_SWEEP + pick(300, 9000));
    ring_post(make_packet(1'b1, 0, REG_CONTROL, 16'(other_offset)), id);
    wait (transmit_active && transmit_id == id);
    wait_ring(pick(3, 27));
    ring_reset();
    ring_wait(id, result, lost);
    if (!lost)
      fail("ring write survived a ring reset");
    ring_check(REG_CONTROL);
    wait_ring(SETTLE_RING_CYCLES);
    check_registers();
    end_run();
  endtask

  task automatic test_reset_both();
    longint start;
    longint assert_edge;
    longint release_edge;
    int ids [0:1];
    packet_t result;
    bit lost;
    pick_other_offset();
    load_set(SET_SATURATE);

    // Both resets while a frame is decoded, after its input and before any
    // early finish, then a frame of LLRs too small to saturate. The point has
    // its own generator, so other stimulus does not move it. both_reset lands
    // up to eleven cycles after the drawn point.
    start = edge_count + 40;
    schedule_frame(other_frame, start);
    assert_edge = start + pick_reset_point(PIPELINE_B_START, EARLIEST_FINISH - 16);
    $display("note %s: both resets drawn for cycle %0d of the frame timeline, clk cycle %0d, in the decode window %0d to %0d",
             test_name, assert_edge - start, assert_edge, PIPELINE_B_START, EARLIEST_FINISH - 1);
    wait_until(assert_edge);
    fork
      both_reset(release_edge);
      begin
        wait (!ring_rst_n);
        ring_post(make_packet(1'b0, 0, REG_ID, 16'h0), ids[0]);
        ring_post(make_packet(1'b0, 0, REG_CONTROL, 16'h0), ids[1]);
        wait (rst_n);
        schedule_burst(edge_count + 3, 1, 1'b1);
        schedule_frame(set_frame(SET_SATURATE, 2), edge_count + 4);
      end
    join
    $display("note %s: both resets asserted after cycle %0d of the frame timeline, clk cycle %0d",
             test_name, release_edge - RESET_CYCLES - start, release_edge - RESET_CYCLES);
    if (release_edge - RESET_CYCLES - start >= EARLIEST_FINISH)
      fail("bench: both resets later than the earliest finish of the frame");
    ring_wait(ids[0], result, lost);
    if (lost)
      fail("ring packet at the first accepted edge after the resets lost");
    ring_wait(ids[1], result, lost);
    wait_ring(SETTLE_RING_CYCLES);
    check_registers();
    end_run();
  endtask

  // Clk reset swept across the transfer of an offset written over the ring,
  // from 8 cycles before the write reaches the node to 23 cycles after, ending
  // with final_offset on the ring. A dropped-beat count after every reset shows
  // that the snapshot transfer restarted.
  task automatic reset_sweep(input int final_offset);
    int steps;
    int lead;
    int offsets [0:3];
    int offset_count;
    int shift;
    int value;
    int id;
    int stray;
    longint release_edge;
    realtime landing;
    realtime target;

    steps = 32;
    lead = 8;
    offset_count = 0;
    shift = 0;
    for (int offset = 0; offset < 4; offset++)
      if (offset != 1 && frame_with_offset(offset) >= 0) begin
        if (offset == final_offset)
          shift = offset_count;
        offsets[offset_count] = offset;
        offset_count++;
      end
    if (offset_count == 0)
      return;
    shift = (shift + offset_count * steps - (steps - 1)) % offset_count;

    for (int step = 0; step < steps; step++) begin
      value = offsets[(step + shift) % offset_count];

      // Write, and a counter made nonzero before the reset
      ring_post(make_packet(1'b1, 0, REG_CONTROL, 16'(value)), id);
      wait (transmit_active && transmit_id == id);
      schedule_burst(edge_count + 3, 2 + step % 5, 1'b0);
      landing = transmit_start_time + (RING_BITS - 0.5) * ring_period_ns;
      target = landing + (step - lead) * clk_period_ns;
      if (target > $realtime)
        #((target - $realtime) * 1ns);
      clk_reset(edge_count + 1, release_edge);

      // After the reset a few dropped beats, then the counter read back exactly
      stray = 1 + step % 3;
      schedule_burst(release_edge + RESET_CYCLES + 2, stray, 1'b0);
      target = landing + (SETTLE_RING_CYCLES + 10 - RING_BITS) * ring_period_ns;
      if (target > $realtime)
        #((target - $realtime) * 1ns);
      ring_post(make_packet(1'b0, 0, REG_BEATS_DROPPED, 16'h0), id);
    end
    ring_check(REG_CONTROL);
    if (ring_control != final_offset)
      fail("bench: sweep ends with the wrong offset");
  endtask

  // ---------------------------------------------------------------------------
  // Start of every run

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("failures=%d", failure_limit));
    void'($urandom(seed));
    reset_draw_state = seed;
    ring_phase_ns = real'($urandom % 5000) / 1000.0;
    foreach (set_frames[i])
      set_frames[i] = 0;
    foreach (register_value[i]) begin
      register_value[i] = 0;
      register_known[i] = 1'b1;
      settled_value[i] = 0;
      settled_known[i] = 1'b1;
    end
    case (test_name)
      "sets", "reset_ring", "abort_load": watchdog_ns = 40000;
      "workload": watchdog_ns = 50000;
      "reset_clk": watchdog_ns = 80000;
      default: watchdog_ns = 60000;
    endcase
    clocks_started = 1'b1;

    // Both resets from time 0, long enough for both clocks
    repeat (6) @(posedge ring_clk);
    #(ring_period_ns * 0.4ns);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(clk_period_ns * 0.4ns);
    checking = 1'b1;
    rst_n = 1'b1;

    // The first cycles after a reset are the reset runs' business
    wait_ring(8);

    case (test_name)
      "workload": test_workload();
      "sets": test_sets();
      "offset": test_offset();
      "frames": test_frames();
      "reset_clk": test_reset_clk();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "abort_load": test_abort_load();
      default: begin
        fail($sformatf("bench: unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
