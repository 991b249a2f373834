// Publisher testbench
`timescale 1ns / 1ps

module publisher_tb;

    // Table sizes
    localparam int MAX_EVENTS = 16384;
    localparam int MAX_DELTAS = 16384;
    localparam int MAX_CONFIG = 256;
    localparam int MAX_BOOK = 4096;
    localparam int MAX_WRITES = 64;
    localparam int BEAT_HISTORY = 4096;
    localparam int ERROR_LIMIT = 8;
    localparam int GAP_WINDOW = 512;
    localparam int IMAGE_OFFER_CYCLES = 8;
    localparam int READ_CATCH_UP = 6;
    localparam int HOLD_WAIT_CYCLES = 4;
    localparam int LATENCY_ALONE_CYCLES = 14;
    localparam int RACE_DELAYS = 48;
    localparam int REFILL_SKIPS_MIN = 20;
    localparam int HOLD_LIMIT_CYCLES = 8;
    localparam int EVENT_CYCLES_MAX = 6;
    localparam int CHAIN_OUTSTANDING = 2;
    localparam int SETUP_TRANSFERS = 8;
    localparam int SLOT_CYCLES = 4;
    localparam int GROUP_SEARCH_CYCLES = 2;
    localparam int REPLAY_HOLD_CYCLES = 600;

    // Minimum reset length in ns
    localparam real RESET_NS = 60.0;

    // Message types
    localparam logic [3:0] MSG_EMPTY = 4'd0;
    localparam logic [3:0] MSG_IDLE = 4'd1;
    localparam logic [3:0] MSG_ADD = 4'd2;
    localparam logic [3:0] MSG_REDUCE = 4'd3;
    localparam logic [3:0] MSG_EXECUTE = 4'd4;
    localparam logic [3:0] MSG_DELETE = 4'd5;
    localparam logic [3:0] MSG_REJECT = 4'd6;
    localparam logic [3:0] MSG_STAMP = 4'd7;
    localparam logic [3:0] MSG_LEVEL = 4'd8;
    localparam logic [3:0] MSG_ORDER = 4'd9;
    localparam logic [3:0] MSG_LEVEL_END = 4'd10;
    localparam logic [3:0] MSG_PASS_START = 4'd11;
    localparam logic [3:0] MSG_PASS_END = 4'd12;
    localparam logic [3:0] MSG_REPLAY_MISS = 4'd13;

    // Ring registers
    localparam logic [15:0] REG_ID = 16'h0000;
    localparam logic [15:0] REG_STAMP_LO = 16'h0001;
    localparam logic [15:0] REG_STAMP_HI = 16'h0002;
    localparam logic [15:0] REG_DROPPED = 16'h0003;
    localparam logic [15:0] REG_BEATS = 16'h0004;
    localparam logic [15:0] REG_GAP_REQUESTS = 16'h0005;
    localparam logic [15:0] REG_REPLAY_MISSES = 16'h0006;
    localparam logic [15:0] REG_REPLAY_ENABLE = 16'h0007;
    localparam logic [15:0] REG_INSTRUMENT = 16'h0010;
    localparam logic [11:0] REG_BAND_BASE = 12'h000;
    localparam logic [11:0] REG_WALKER_ENABLE = 12'h001;
    localparam logic [11:0] REG_EVENTS_APPLIED = 12'h002;
    localparam logic [11:0] REG_EVENTS_REJECTED = 12'h003;
    localparam logic [11:0] REG_LEVELS_IMAGED = 12'h004;
    localparam logic [11:0] REG_PASSES = 12'h005;
    localparam logic [11:0] REG_COLLISIONS = 12'h006;
    localparam logic [31:0] ID_VALUE = 32'h4D445031;

    // Ports
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic scan_en = 1'b0;
    logic [20:0] scan_in = '0;
    wire [20:0] scan_out;
    logic ingest_valid = 1'b0;
    wire ingest_ready;
    logic [255:0] ingest_data = '0;
    wire egress_valid;
    logic egress_ready = 1'b1;
    wire [255:0] egress_data;
    wire egress_replay;
    logic gap_valid = 1'b0;
    wire gap_ready;
    logic [63:0] gap_data = '0;
    logic ring_req_valid = 1'b0;
    wire ring_req_ready;
    logic ring_req_write = 1'b0;
    logic [15:0] ring_req_addr = '0;
    logic [31:0] ring_req_wdata = '0;
    wire ring_rsp_valid;
    logic ring_rsp_ready = 1'b1;
    wire [31:0] ring_rsp_rdata;
    wire ring_rsp_error;

    publisher dut (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .ingest_valid(ingest_valid),
        .ingest_ready(ingest_ready),
        .ingest_data(ingest_data),
        .egress_valid(egress_valid),
        .egress_ready(egress_ready),
        .egress_data(egress_data),
        .egress_replay(egress_replay),
        .gap_valid(gap_valid),
        .gap_ready(gap_ready),
        .gap_data(gap_data),
        .ring_req_valid(ring_req_valid),
        .ring_req_ready(ring_req_ready),
        .ring_req_write(ring_req_write),
        .ring_req_addr(ring_req_addr),
        .ring_req_wdata(ring_req_wdata),
        .ring_rsp_valid(ring_rsp_valid),
        .ring_rsp_ready(ring_rsp_ready),
        .ring_rsp_rdata(ring_rsp_rdata),
        .ring_rsp_error(ring_rsp_error)
    );

    // Run settings
    string test_name = "";
    string tests [$];
    string case_name = "";
    string case_root = "tests/cases";
    real clk_period = 1.0;
    real ring_period = 10.0;
    real ring_phase = 3.37;
    real drive_delay = 0.2;
    real ring_drive_delay = 2.0;
    int seed = 1;
    longint watchdog_cycles = 400000;
    longint watchdog_start = 0;
    longint cycle = 0;
    int error_count = 0;
    bit finished = 1'b0;
    bit trace = 1'b0;

    // Case tables
    logic [31:0] meta [0:7];
    logic [47:0] config_word [0:MAX_CONFIG-1];
    logic [287:0] event_word [0:MAX_EVENTS-1];
    logic [199:0] delta_word [0:MAX_DELTAS-1];
    logic [183:0] book_word [0:MAX_BOOK-1];
    logic [87:0] write_word [0:MAX_WRITES-1];
    int event_total = 0;
    int write_total = 0;
    int delta_total = 0;
    int config_total = 0;
    int book_total = 0;
    int first_segment = 0;
    int expected_dropped = 0;

    // Register model
    logic [15:0] instrument_table [4];
    logic [31:0] band_base [4];
    typedef struct packed {
        logic [63:0] first_stamp;
        logic [31:0] base;
    } base_entry_t;
    base_entry_t base_history [4][$];
    bit walker_on [4];

    // Ingest bookkeeping
    int ingest_index = 0;
    bit ingest_junk = 1'b0;
    int event_shard [0:MAX_EVENTS-1];
    longint event_accept_cycle [0:MAX_EVENTS-1];
    int stamp_event [0:MAX_EVENTS+1];
    longint next_stamp = 1;
    int dropped_seen = 0;
    int events_sent = 0;
    bit driver_done = 1'b0;
    int accepted_for_shard [4];

    // Expected deltas by shard
    int expected_list [4][0:MAX_DELTAS-1];
    int expected_count [4];
    int expected_next [4];
    int expected_applied [4];
    int expected_rejected [4];
    logic [127:0] delta_alternative [0:MAX_DELTAS-1];
    bit delta_has_alternative [0:MAX_DELTAS-1];
    bit delta_took_alternative [0:MAX_DELTAS-1];
    int race_index [4];
    logic [31:0] race_base [4];
    bit checking = 1'b0;
    int deltas_received = 0;
    longint last_delta_cycle = 0;

    // Live book rebuilt from deltas
    typedef struct packed {
        logic [9:0] handle;
        logic [31:0] quantity;
        logic [63:0] order_id;
        logic [31:0] price;
    } live_entry_t;
    live_entry_t live_queue [4][512][$];
    int live_level_of [4][1024];

    // Late joiner book
    typedef struct packed {
        logic [9:0] handle;
        logic [31:0] quantity;
        logic [63:0] order_id;
        logic [63:0] asof;
        logic imaged;
    } join_entry_t;
    typedef struct packed {
        logic [9:0] handle;
        logic [31:0] quantity;
        logic [63:0] order_id;
        logic [63:0] asof;
    } order_entry_t;
    join_entry_t join_queue [4][512][$];
    order_entry_t image_orders [4][$];
    int join_level_state [4][512];
    logic [63:0] join_head_asof [4][512];
    logic [63:0] join_end_asof [4][512];
    logic [31:0] join_price [4][512];
    int join_first_kept [4];
    bit delta_marker_seen [4];
    logic [63:0] delta_marker_stamp [4];
    int join_early_deltas = 0;
    int joiner_state [4];
    logic [63:0] join_pass_asof [4];
    logic [63:0] join_compare_asof [4];
    bit join_final [4];
    bit final_compare_done [4];
    int join_compares [4];
    int join_deepest = 0;

    // Levels that each pass skipped, judged against the live book's history
    typedef struct packed {
        logic [63:0] stamp;
        logic filled;
    } level_change_t;
    typedef struct packed {
        logic [63:0] start_asof;
        logic [63:0] end_asof;
        logic [511:0] imaged;
    } pass_record_t;
    level_change_t level_changes [4][512][$];
    pass_record_t pass_records [4][$];
    bit pass_open [4];
    pass_record_t pass_current [4];
    int passes_judged [4];
    int refill_skips [4];
    int refill_imaged [4];
    bit refill_watch [4][512];

    // Egress frame and streams
    bit slot_locked = 1'b0;
    int slot = 0;
    longint beat_number = 0;
    logic [255:0] beat_history [0:BEAT_HISTORY-1];
    int idle_beats = 0;
    int replay_beats = 0;
    logic [56:0] stream_upper [4][2];
    bit stream_upper_valid [4][2];
    logic [63:0] stream_last [4][2];
    int stamp_markers [4][2];
    int upper_changes [4][2];
    bit egress_held = 1'b0;
    logic [255:0] egress_held_data = '0;
    logic egress_held_replay = 1'b0;
    bit egress_started = 1'b0;

    // Image stream state
    bit image_in_pass [4];
    bit image_in_level [4];
    int image_key [4];
    logic [63:0] image_asof [4];
    int image_count [4];
    int image_seen [4];
    logic [31:0] image_price [4];
    int levels_imaged_seen [4];
    int passes_seen [4];
    int changed_seen [4];
    int collisions_expected [4];
    int collision_images = 0;
    longint delta_cycle [0:MAX_DELTAS-1];
    longint last_idle_cycle [4];
    longint last_image_cycle [4];
    longint idle_lead_max = -1000000;
    int idle_bound_checks = 0;
    int image_messages [4];
    longint image_last_cycle [4];
    bit image_forbidden [4];
    bit expect_pass_start [4];
    bit last_taken_delta [4];

    // Pass time on a shard that applies no events
    bit quiet_pass_valid [4];
    logic [63:0] quiet_pass_asof [4];
    bit pass_timed [4];
    longint pass_start_cycle [4];
    int pass_start_accepted [4];
    int pass_levels [4];
    int pass_orders [4];
    int pass_group_searches [4];
    int pass_last_key [4];
    int pass_time_checks = 0;
    longint pass_time_slack_min = 1000000;
    longint pass_time_longest = 0;

    int hold_checks = 0;
    longint hold_lead_min = 1000000;

    // Gap requests
    bit gap_pending = 1'b0;
    longint gap_first = 0;
    longint gap_count = 0;
    localparam int GAP_CANDIDATES = 4;
    longint gap_base [GAP_CANDIDATES];
    bit gap_alive [GAP_CANDIDATES];
    int gap_answer_index = 0;
    int gap_accepted = 0;
    longint gap_missing = 0;
    int gap_full_windows = 0;
    int gap_miss_beats = 0;
    longint gap_accept_cycle = 0;
    bit gap_reading = 1'b0;
    int gap_transfers = 0;
    int gap_read_transfer = 0;
    int transfers_since_accept = 1000;
    bit setup_active = 1'b0;
    bit setup_ready_high = 1'b0;
    int setup_transfers = 0;
    int setup_numbered = 0;
    int setup_empty_checks = 0;
    int setup_numbered_max = 0;
    int gap_first_read_max = 0;
    int gap_delta_beats = 0;
    int gap_offered_cycles = 0;
    int gap_loaded_windows = 0;

    // Figures
    int latency_max = 0;
    int latency_count = 0;
    longint interval_sum [4];
    int interval_pairs [4];
    int loaded_passes [4];
    longint egress_interval_sum [4];
    int egress_interval_pairs [4];
    bit event_blocked_pair [0:MAX_EVENTS-1];
    int ingest_wait = 0;
    bit previous_blocked = 1'b0;
    int previous_ingest_shard = -1;
    longint previous_ingest_cycle = 0;
    longint previous_delta_cycle [4];
    bit previous_delta_valid [4];
    longint contention_cycle = 0;
    bit base_write_active = 1'b0;
    int alone_deltas = 0;
    int alone_after_delta = 0;
    int alone_latency_max = 0;

    // Bound on a held delta: each judged event's latest formation time, less the pipeline
    longint hold_virtual [0:MAX_EVENTS-1];
    bit hold_judged [0:MAX_EVENTS-1];
    int hold_unclear_mark [0:MAX_EVENTS-1];
    int hold_stamp_mark [0:MAX_EVENTS-1];
    bit chain_open [4];
    longint chain_virtual [4];
    int unclear_slots [4];
    int pass_stamp_beats [4];
    longint previous_delta_beat_cycle [4];
    longint ingest_stall_cycle = -1000;
    longint egress_stall_cycle = -1000;
    int held_checks = 0;
    longint held_slack_min = 1000000;
    int held_round_checks = 0;

    // Joiners restarted in mid-stream
    bit restart_active [4];
    longint restart_cycle [4];
    int restart_pass_ends [4];
    int restarts_done = 0;
    int join_stamp_index [4];

    // Pass STAMPs and the stamped messages seen in each stream since reset
    bit pass_stamp_pending [4];
    logic [63:0] pass_stamp_value [4];
    bit stream_stamped [4][2];

    // STAMP beats behind a lone-message beat of a backed-up queue, by stream
    longint transfer_count = 0;
    bit lone_beat [4][2];
    bit lone_backed [4][2];
    longint stream_beat_transfer [4][2];
    int placement_seen [2];
    int placement_backed = 0;
    bit event_unstalled [0:MAX_EVENTS-1];

    // Reset tracking
    int core_low_edges = 0;
    int core_high_edges = 0;
    bit core_ready_seen = 1'b0;
    bit core_gap_ready_seen = 1'b0;
    bit core_egress_seen = 1'b0;
    bit core_release_check = 1'b0;
    int ring_low_edges = 0;
    int ring_high_edges = 0;
    int core_low_ring_edges = 0;
    int ring_outstanding = 0;
    int ring_responses = 0;
    int ring_requests = 0;
    bit ring_ready_seen = 1'b0;
    bit ring_release_check = 1'b0;

    // REPLAY_ENABLE as the ports show it. A write counts from the first clk edge after its response;
    // between its acceptance and then the bit may hold either value.
    bit replay_enabled = 1'b1;
    bit replay_known = 1'b1;
    bit replay_write_open = 1'b0;
    bit replay_write_value = 1'b0;
    longint replay_write_cycle = 0;
    longint replay_settled_cycle = 0;
    bit replay_settled_busy = 1'b0;

    // The bench's own gap request, held on the port until an edge takes it
    bit offer_open = 1'b0;
    longint offer_cycle = 0;
    longint offer_taken_cycle = -1;

    // REPLAY_ENABLE run in progress: 1 replay_enable, 2 replay_reset
    int replay_run = 0;

    // Reporting

    function automatic void report_error(input string text);
        if (finished)
            return;
        error_count++;
        $display("ERROR cycle %0d: %s", cycle, text);
        if (error_count >= ERROR_LIMIT) begin
            $display("too many errors, run stopped");
            $display("BENCH FAIL");
            finished = 1'b1;
            $finish;
        end
    endfunction

    task automatic finish_run();
        if (finished)
            return;
        finished = 1'b1;
        $display("FIGURE cycles %0d", cycle);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // Stop the run at a broken REPLAY_ENABLE rule
    function automatic void replay_fail(input string text);
        if (finished)
            return;
        report_error(text);
        $display("BENCH FAIL");
        finished = 1'b1;
        $error("REPLAY_ENABLE: %s", text);
        $finish;
    endfunction

    function automatic string side_level(input int key);
        return $sformatf("%s level %0d", key >= 256 ? "ask" : "bid", key % 256);
    endfunction

    // State

    function automatic void reset_register_model();
        for (int s = 0; s < 4; s++) begin
            instrument_table[s] = 16'(s);
            band_base[s] = '0;
            base_history[s].delete();
            base_history[s].push_back('{first_stamp: '0, base: '0});
            walker_on[s] = 1'b1;
        end
    endfunction

    // Clear everything that a core reset clears
    function automatic void clear_core_state();
        next_stamp = 1;
        dropped_seen = 0;
        slot_locked = 1'b0;
        beat_number = 0;
        gap_pending = 1'b0;
        gap_accepted = 0;
        gap_missing = 0;
        egress_held = 1'b0;
        egress_started = 1'b0;
        replay_enabled = 1'b1;
        replay_known = 1'b1;
        replay_write_open = 1'b0;
        for (int s = 0; s < 4; s++) begin
            accepted_for_shard[s] = 0;
            expected_count[s] = 0;
            expected_next[s] = 0;
            expected_applied[s] = 0;
            expected_rejected[s] = 0;
            race_index[s] = -1;
            previous_delta_valid[s] = 1'b0;
            for (int stream = 0; stream < 2; stream++) begin
                stream_upper[s][stream] = '0;
                stream_upper_valid[s][stream] = 1'b0;
                stream_stamped[s][stream] = 1'b0;
                stream_last[s][stream] = '0;
            end
            image_in_pass[s] = 1'b0;
            image_in_level[s] = 1'b0;
            image_orders[s].delete();
            levels_imaged_seen[s] = 0;
            passes_seen[s] = 0;
            changed_seen[s] = 0;
            collisions_expected[s] = 0;
            last_idle_cycle[s] = 0;
            last_image_cycle[s] = 0;
            image_forbidden[s] = 1'b0;
            expect_pass_start[s] = 1'b0;
            last_taken_delta[s] = 1'b0;
            joiner_state[s] = 0;
            join_first_kept[s] = 0;
            delta_marker_seen[s] = 1'b0;
            delta_marker_stamp[s] = '0;
            join_stamp_index[s] = 0;
            pass_stamp_pending[s] = 1'b0;
            restart_active[s] = 1'b0;
            chain_open[s] = 1'b0;
            previous_delta_beat_cycle[s] = -1000;
            for (int stream = 0; stream < 2; stream++) begin
                lone_beat[s][stream] = 1'b0;
                lone_backed[s][stream] = 1'b0;
                stream_beat_transfer[s][stream] = -1000;
            end
            join_final[s] = 1'b0;
            final_compare_done[s] = 1'b0;
            for (int h = 0; h < 1024; h++)
                live_level_of[s][h] = -1;
            for (int key = 0; key < 512; key++) begin
                live_queue[s][key].delete();
                join_queue[s][key].delete();
                join_level_state[s][key] = 0;
                level_changes[s][key].delete();
                refill_watch[s][key] = 1'b0;
            end
            pass_records[s].delete();
            pass_open[s] = 1'b0;
            quiet_pass_valid[s] = 1'b0;
            pass_timed[s] = 1'b0;
        end
        reset_register_model();
    endfunction

    function automatic void init_state();
        for (int i = 0; i < 8; i++)
            meta[i] = '0;
        for (int s = 0; s < 4; s++) begin
            interval_sum[s] = 0;
            interval_pairs[s] = 0;
            loaded_passes[s] = 0;
            egress_interval_sum[s] = 0;
            egress_interval_pairs[s] = 0;
            previous_delta_cycle[s] = 0;
            join_compares[s] = 0;
            image_messages[s] = 0;
            image_last_cycle[s] = 0;
            image_key[s] = 0;
            image_asof[s] = '0;
            image_count[s] = 0;
            image_seen[s] = 0;
            image_price[s] = '0;
            join_pass_asof[s] = '0;
            join_compare_asof[s] = '0;
            passes_judged[s] = 0;
            refill_skips[s] = 0;
            refill_imaged[s] = 0;
            for (int stream = 0; stream < 2; stream++) begin
                stamp_markers[s][stream] = 0;
                upper_changes[s][stream] = 0;
            end
            unclear_slots[s] = 0;
            pass_stamp_beats[s] = 0;
        end
        placement_seen[0] = 0;
        placement_seen[1] = 0;
        placement_backed = 0;
        for (int i = 0; i < MAX_EVENTS; i++) begin
            event_shard[i] = -1;
            event_accept_cycle[i] = 0;
            event_blocked_pair[i] = 1'b0;
            hold_judged[i] = 1'b0;
            hold_virtual[i] = 0;
            event_unstalled[i] = 1'b0;
        end
        for (int i = 0; i <= MAX_EVENTS + 1; i++)
            stamp_event[i] = -1;
        for (int c = 0; c < GAP_CANDIDATES; c++) begin
            gap_base[c] = 0;
            gap_alive[c] = 1'b0;
        end
        clear_core_state();
    endfunction

    // Case files

    function automatic bit file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic load_case(input string name);
        string directory;
        string case_files [5] = '{"meta.hex", "config.hex", "events.hex", "deltas.hex", "book.hex"};
        directory = {case_root, "/", name};
        foreach (case_files[i])
            if (!file_exists({directory, "/", case_files[i]})) begin
                report_error($sformatf("case file %s/%s is missing", directory, case_files[i]));
                finish_run();
            end
        $readmemh({directory, "/meta.hex"}, meta);
        event_total = meta[0];
        delta_total = meta[1];
        config_total = meta[2];
        book_total = meta[3];
        expected_dropped = meta[4];
        first_segment = meta[5];
        write_total = meta[6];
        if (event_total > MAX_EVENTS || delta_total > MAX_DELTAS || config_total > MAX_CONFIG ||
            book_total > MAX_BOOK || first_segment > event_total || write_total > MAX_WRITES) begin
            report_error($sformatf("case %s exceeds the bench's tables", name));
            finish_run();
        end
        if (config_total > 0)
            $readmemh({directory, "/config.hex"}, config_word, 0, config_total - 1);
        if (event_total > 0)
            $readmemh({directory, "/events.hex"}, event_word, 0, event_total - 1);
        if (delta_total > 0)
            $readmemh({directory, "/deltas.hex"}, delta_word, 0, delta_total - 1);
        if (book_total > 0)
            $readmemh({directory, "/book.hex"}, book_word, 0, book_total - 1);
        if (write_total > 0) begin
            if (!file_exists({directory, "/writes.hex"})) begin
                report_error($sformatf("case file %s/writes.hex is missing", directory));
                finish_run();
            end
            $readmemh({directory, "/writes.hex"}, write_word, 0, write_total - 1);
        end
        $display("case %s: %0d events (%0d before the reset), %0d deltas, %0d config writes, %0d orders in the final book, %0d dropped",
                 name, event_total, first_segment, delta_total, config_total, book_total, expected_dropped);
    endtask

    // Fill the per-shard lists of expected deltas from the case
    function automatic void load_expected();
        for (int i = 0; i < delta_total; i++) begin
            int s;
            s = int'(delta_word[i][199:192]);
            if (s > 3 || delta_word[i][123:122] != 2'(s) || delta_word[i][121:115] != delta_word[i][134:128]) begin
                report_error($sformatf("deltas.hex line %0d is inconsistent: %h", i + 1, delta_word[i]));
                continue;
            end
            expected_list[s][expected_count[s]] = i;
            expected_count[s]++;
            delta_has_alternative[i] = 1'b0;
            if (delta_word[i][127:124] == MSG_REJECT)
                expected_rejected[s]++;
            else
                expected_applied[s]++;
        end
    endfunction

    // Append one expected delta made by the bench itself
    function automatic void add_expected(input int s, input logic [63:0] stamp, input logic [127:0] message);
        delta_word[delta_total] = {8'(s), stamp, message};
        delta_has_alternative[delta_total] = 1'b0;
        expected_list[s][expected_count[s]] = delta_total;
        expected_count[s]++;
        delta_total++;
        if (message[127:124] == MSG_REJECT)
            expected_rejected[s]++;
        else
            expected_applied[s]++;
    endfunction

    function automatic int outstanding_deltas();
        int total;
        total = 0;
        for (int s = 0; s < 4; s++)
            total += expected_count[s] - expected_next[s];
        return total;
    endfunction

    // Live book

    function automatic int live_find(input int s, input int key, input int handle);
        for (int i = 0; i < live_queue[s][key].size(); i++)
            if (live_queue[s][key][i].handle == 10'(handle))
                return i;
        return -1;
    endfunction

    function automatic void apply_live(input int s, input logic [127:0] message, input logic [63:0] stamp);
        int key;
        int handle;
        int position;
        live_entry_t entry;
        logic [31:0] remaining;
        logic [31:0] amount;
        key = int'({message[114], message[113:106]});
        handle = int'(message[105:96]);
        if (message[127:124] == MSG_REJECT)
            return;
        if (message[127:124] == MSG_ADD) begin
            if (live_level_of[s][handle] >= 0) begin
                report_error($sformatf("shard %0d: ADD of handle %0d, which is in use", s, handle));
                return;
            end
            entry.handle = 10'(handle);
            entry.quantity = message[95:64];
            entry.order_id = message[63:0];
            entry.price = event_word[stamp_event[stamp]][63:32];
            if (live_queue[s][key].size() == 0)
                note_level_change(s, key, stamp, 1'b1);
            live_queue[s][key].push_back(entry);
            live_level_of[s][handle] = key;
            return;
        end
        position = live_find(s, key, handle);
        if (position < 0) begin
            report_error($sformatf("shard %0d: delta %h for handle %0d, which is not on %s", s, message, handle, side_level(key)));
            return;
        end
        entry = live_queue[s][key][position];
        remaining = message[95:64];
        amount = message[63:32];
        if (message[127:124] == MSG_DELETE) begin
            if (message[95:64] != entry.quantity)
                report_error($sformatf("shard %0d: DELETE of handle %0d removes %0d, the order holds %0d", s, handle, message[95:64], entry.quantity));
            remaining = '0;
        end else begin
            if (amount == 0 || (amount < entry.quantity && remaining != entry.quantity - amount) ||
                (amount >= entry.quantity && remaining != 0))
                report_error($sformatf("shard %0d: delta %h leaves %0d of %0d", s, message, remaining, entry.quantity));
        end
        if (remaining == 0) begin
            live_queue[s][key].delete(position);
            live_level_of[s][handle] = -1;
            if (live_queue[s][key].size() == 0)
                note_level_change(s, key, stamp, 1'b0);
        end else begin
            entry.quantity = remaining;
            live_queue[s][key][position] = entry;
        end
    endfunction

    // Compare the live book with the case's final book
    task automatic check_final_book();
        int total;
        int mismatches;
        total = 0;
        mismatches = 0;
        for (int s = 0; s < 4; s++)
            for (int key = 0; key < 512; key++)
                total += live_queue[s][key].size();
        if (total != book_total)
            report_error($sformatf("final book holds %0d orders, the case expects %0d", total, book_total));
        for (int i = 0; i < book_total; i++) begin
            int s;
            int key;
            int position;
            logic [183:0] word;
            word = book_word[i];
            s = int'(word[183:176]);
            key = int'(word[175:168]) * 256 + int'(word[167:160]);
            position = int'(word[159:144]);
            if (s > 3 || key > 511) begin
                report_error($sformatf("book.hex line %0d is inconsistent: %h", i + 1, word));
                continue;
            end
            if (position >= live_queue[s][key].size() ||
                live_queue[s][key][position] != {word[137:128], word[127:96], word[95:32], word[31:0]}) begin
                if (mismatches < 4)
                    report_error($sformatf("shard %0d %s position %0d: book holds %h, the case expects handle %0d quantity %0d order %h price %0d",
                                           s, side_level(key), position,
                                           position < live_queue[s][key].size() ? live_queue[s][key][position] : '0,
                                           word[143:128], word[127:96], word[95:32], word[31:0]));
                mismatches++;
            end
        end
        $display("final book: %0d orders compared, %0d mismatches", book_total, mismatches);
    endtask

    // Late joiner

    function automatic int join_find(input int s, input int key, input int handle);
        for (int i = 0; i < join_queue[s][key].size(); i++)
            if (join_queue[s][key][i].handle == 10'(handle))
                return i;
        return -1;
    endfunction

    function automatic bit removes_order(input logic [127:0] message);
        return message[127:124] == MSG_DELETE || message[127:124] != MSG_ADD && message[95:64] == 0;
    endfunction

    // Apply one delta to the joiner's level; strict where an image defines the level
    function automatic void join_change(input int s, input int key, input int position, input logic [127:0] message,
                                        input logic [63:0] stamp, input bit strict);
        join_entry_t entry;
        int handle;
        handle = int'(message[105:96]);
        if (message[127:124] == MSG_ADD) begin
            if (position >= 0) begin
                report_error($sformatf("late joiner, shard %0d %s: ADD of handle %0d with stamp %0d, which the joiner already holds",
                                       s, side_level(key), handle, stamp));
                return;
            end
            entry.handle = 10'(handle);
            entry.quantity = message[95:64];
            entry.order_id = message[63:0];
            entry.asof = stamp;
            entry.imaged = 1'b0;
            join_queue[s][key].push_back(entry);
            return;
        end
        if (position < 0) begin
            if (strict)
                report_error($sformatf("late joiner, shard %0d %s: delta %h with stamp %0d for handle %0d, which the joiner does not hold",
                                       s, side_level(key), message, stamp, handle));
            return;
        end
        if (removes_order(message)) begin
            join_queue[s][key].delete(position);
        end else begin
            entry = join_queue[s][key][position];
            entry.quantity = message[95:64];
            join_queue[s][key][position] = entry;
        end
    endfunction

    // Apply one kept delta by the rule of its level. The order that a delta refers to
    // is the first one in queue order with its handle, since an image can hold a handle twice.
    function automatic void join_rule(input int s, input logic [127:0] message, input logic [63:0] stamp);
        int key;
        int position;
        if (message[127:124] == MSG_REJECT || stamp <= join_pass_asof[s])
            return;
        key = int'({message[114], message[113:106]});
        position = join_find(s, key, int'(message[105:96]));
        case (join_level_state[s][key])
            1: begin
                if (stamp <= join_head_asof[s][key])
                    return;
                if (position >= 0 && join_queue[s][key][position].imaged) begin
                    if (stamp > join_queue[s][key][position].asof)
                        join_change(s, key, position, message, stamp, 1'b1);
                end else if (stamp > join_end_asof[s][key]) begin
                    join_change(s, key, position, message, stamp, 1'b1);
                end
            end
            2: join_change(s, key, position, message, stamp, 1'b0);
            default: ;
        endcase
    endfunction

    function automatic logic [127:0] received_message(input int s, input int i);
        return delta_word[expected_list[s][i]][127:0];
    endfunction

    function automatic logic [63:0] received_stamp(input int s, input int i);
        return delta_word[expected_list[s][i]][191:128];
    endfunction

    function automatic int message_key(input logic [127:0] message);
        return int'({message[114], message[113:106]});
    endfunction

    // Start at a PASS_START whose as-of stamp is at or above the first delta STAMP
    function automatic void join_pass_start(input int s, input logic [63:0] asof);
        int first;
        if (!checking || joiner_state[s] == 2)
            return;
        if (!delta_marker_seen[s] || delta_marker_stamp[s] > asof)
            return;
        joiner_state[s] = 1;
        join_pass_asof[s] = asof;

        // Keep the deltas received since the joiner's first delta STAMP above the pass's stamp
        first = expected_next[s];
        while (first > join_stamp_index[s] && received_stamp(s, first - 1) > asof)
            first--;
        if (first > 0 && first == join_stamp_index[s] && received_stamp(s, first - 1) > asof)
            report_error($sformatf("late joiner, shard %0d: the delta of stamp %0d, above the PASS_START's %0d, left ahead of the delta STAMP %0d that the joiner starts from",
                                   s, received_stamp(s, first - 1), asof, delta_marker_stamp[s]));
        join_first_kept[s] = first;
        join_early_deltas += expected_next[s] - first;
        join_final[s] = driver_done && expected_next[s] == expected_count[s];
        for (int key = 0; key < 512; key++) begin
            join_queue[s][key].delete();
            join_level_state[s][key] = 0;
        end
    endfunction

    function automatic void join_level_end(input int s, input int key, input logic [63:0] end_asof);
        join_entry_t entry;
        if (joiner_state[s] != 1)
            return;
        join_queue[s][key].delete();
        for (int i = 0; i < image_orders[s].size(); i++) begin
            entry.handle = image_orders[s][i].handle;
            entry.quantity = image_orders[s][i].quantity;
            entry.order_id = image_orders[s][i].order_id;
            entry.asof = image_orders[s][i].asof;
            entry.imaged = 1'b1;
            join_queue[s][key].push_back(entry);
        end
        join_level_state[s][key] = 1;
        join_head_asof[s][key] = image_asof[s];
        join_end_asof[s][key] = end_asof;
        join_price[s][key] = image_price[s];
        for (int i = join_first_kept[s]; i < expected_next[s]; i++)
            if (message_key(received_message(s, i)) == key)
                join_rule(s, received_message(s, i), received_stamp(s, i));
    endfunction

    function automatic void join_pass_end(input int s, input logic [63:0] asof);
        if (joiner_state[s] != 1)
            return;
        for (int key = 0; key < 512; key++)
            if (join_level_state[s][key] == 0)
                join_level_state[s][key] = 2;
        for (int i = join_first_kept[s]; i < expected_next[s]; i++)
            if (join_level_state[s][message_key(received_message(s, i))] == 2)
                join_rule(s, received_message(s, i), received_stamp(s, i));
        joiner_state[s] = 2;
        join_compare_asof[s] = asof;
        join_try_compare(s);
    endfunction

    // Apply a delta at once to a level that the joiner has already built
    function automatic void join_delta(input int s, input logic [127:0] message, input logic [63:0] stamp);
        if (joiner_state[s] == 0)
            return;
        if (join_level_state[s][message_key(message)] != 0)
            join_rule(s, message, stamp);
        if (joiner_state[s] == 2)
            join_try_compare(s);
    endfunction

    // Show how the joiner treated the first order where its level differs
    function automatic void join_explain(input int s, input int key);
        int handle;
        handle = -1;
        for (int i = 0; i < join_queue[s][key].size() || i < live_queue[s][key].size(); i++) begin
            if (i >= join_queue[s][key].size())
                handle = live_queue[s][key][i].handle;
            else if (i >= live_queue[s][key].size() || join_queue[s][key][i].handle != live_queue[s][key][i].handle)
                handle = join_queue[s][key][i].handle;
            if (handle >= 0)
                break;
        end
        if (handle < 0)
            return;
        $display("    %s: state %0d, LEVEL as-of %0d, LEVEL_END as-of %0d, pass as-of %0d, handle %0d",
                 side_level(key), join_level_state[s][key], join_head_asof[s][key], join_end_asof[s][key], join_pass_asof[s], handle);
        for (int i = 0; i < join_queue[s][key].size(); i++)
            if (join_queue[s][key][i].handle == handle)
                $display("    joiner holds handle %0d at position %0d with as-of %0d%s", handle, i, join_queue[s][key][i].asof,
                         join_queue[s][key][i].imaged ? " from the image" : "");
        for (int i = join_first_kept[s]; i < expected_next[s]; i++)
            if (received_message(s, i)[105:96] == handle)
                $display("    kept delta %h stamp %0d", received_message(s, i), received_stamp(s, i));
    endfunction

    // Restart the late joiner of a shard: it forgets the stream's upper stamp bits and must start again
    // from a delta-stream STAMP that it receives from now on
    function automatic void joiner_restart(input int s);
        joiner_state[s] = 0;
        delta_marker_seen[s] = 1'b0;
        restart_active[s] = 1'b1;
        restart_cycle[s] = cycle;
        restart_pass_ends[s] = 0;
        $display("late joiner of shard %0d restarted at cycle %0d", s, cycle);
    endfunction

    // A restarted joiner must rebuild the book from the first pass that starts after its restart
    function automatic void note_restart_pass_end(input int s);
        if (!restart_active[s])
            return;
        restart_pass_ends[s]++;
        if (restart_pass_ends[s] >= 2) begin
            report_error($sformatf("late joiner of shard %0d, restarted at cycle %0d: no book after %0d PASS_END, %0s",
                                   s, restart_cycle[s], restart_pass_ends[s],
                                   delta_marker_seen[s] ? "its first delta STAMP came too late" : "no delta-stream STAMP received"));
            restart_active[s] = 1'b0;
        end
    endfunction

    function automatic bit join_same(input join_entry_t joined, input live_entry_t live);
        return joined.handle == live.handle && joined.quantity == live.quantity && joined.order_id == live.order_id;
    endfunction

    // Compare once every delta up to the pass's end stamp has been received
    function automatic void join_try_compare(input int s);
        int differences;
        int deepest;
        if (joiner_state[s] != 2)
            return;
        if (expected_next[s] < expected_count[s] &&
            delta_word[expected_list[s][expected_next[s]]][191:128] <= join_compare_asof[s])
            return;
        differences = 0;
        deepest = 0;
        for (int key = 0; key < 512; key++) begin
            bit same;
            same = join_queue[s][key].size() == live_queue[s][key].size();
            if (live_queue[s][key].size() > deepest)
                deepest = live_queue[s][key].size();
            for (int i = 0; same && i < join_queue[s][key].size(); i++)
                same = join_same(join_queue[s][key][i], live_queue[s][key][i]);
            if (same && join_level_state[s][key] == 1 && live_queue[s][key].size() > 0 &&
                join_queue[s][key][0].imaged && join_price[s][key] != live_queue[s][key][0].price)
                report_error($sformatf("late joiner, shard %0d %s: LEVEL price %0d, the orders' price is %0d",
                                       s, side_level(key), join_price[s][key], live_queue[s][key][0].price));
            if (!same) begin
                differences++;
                if (differences <= 2) begin
                    report_error($sformatf("late joiner, shard %0d %s after PASS_END at stamp %0d: joiner holds %0d orders, live book %0d",
                                           s, side_level(key), join_compare_asof[s], join_queue[s][key].size(), live_queue[s][key].size()));
                    for (int i = 0; i < 6 && (i < join_queue[s][key].size() || i < live_queue[s][key].size()); i++)
                        $display("    position %0d: joiner %h live %h", i,
                                 i < join_queue[s][key].size() ? join_queue[s][key][i][170:65] : '0,
                                 i < live_queue[s][key].size() ? live_queue[s][key][i][137:32] : '0);
                    join_explain(s, key);
                end
            end
        end
        join_compares[s]++;
        if (deepest > join_deepest)
            join_deepest = deepest;
        if (restart_active[s]) begin
            restarts_done++;
            restart_active[s] = 1'b0;
            $display("late joiner of shard %0d, restarted at cycle %0d, rebuilt the book at cycle %0d after %0d PASS_END",
                     s, restart_cycle[s], cycle, restart_pass_ends[s] + 1);
        end
        if (join_final[s])
            final_compare_done[s] = 1'b1;
        joiner_state[s] = 0;
    endfunction

    // Pass judgement

    function automatic void note_level_change(input int s, input int key, input logic [63:0] stamp, input logic filled);
        level_change_t change;
        change.stamp = stamp;
        change.filled = filled;
        level_changes[s][key].push_back(change);
    endfunction

    // BAND_BASE as it stood for an image read at the given as-of stamp. A write is taken only while the
    // book is empty, so no level is read at the last stamp before it.
    function automatic logic [31:0] base_at(input int s, input logic [63:0] asof);
        for (int i = base_history[s].size() - 1; i > 0; i--)
            if (asof >= base_history[s][i].first_stamp)
                return base_history[s][i].base;
        return base_history[s][0].base;
    endfunction

    // Whether a level held orders at every stamp from one to another, and whether it was empty in between
    function automatic void level_history(input int s, input int key, input logic [63:0] from, input logic [63:0] to,
                                          output bit always_filled, output bit refilled);
        int i;
        i = level_changes[s][key].size() - 1;
        while (i >= 0 && level_changes[s][key][i].stamp > to)
            i--;
        always_filled = i >= 0 && level_changes[s][key][i].filled && level_changes[s][key][i].stamp <= from;
        refilled = 1'b0;
        if (i >= 1 && level_changes[s][key][i].filled && level_changes[s][key][i].stamp > from) begin
            while (i >= 0 && level_changes[s][key][i].stamp > from)
                i--;
            refilled = i >= 0 && level_changes[s][key][i].filled;
        end
    endfunction

    // A pass skips only a level that was empty at some stamp between its PASS_START and PASS_END, judged
    // once every delta up to its PASS_END stamp has arrived. A level skipped although it held orders at both
    // ends of the pass is watched: the next pass must image it unless it empties again.
    function automatic void judge_passes(input int s);
        pass_record_t record;
        while (pass_records[s].size() > 0) begin
            record = pass_records[s][0];
            if (expected_next[s] < expected_count[s] &&
                delta_word[expected_list[s][expected_next[s]]][191:128] <= record.end_asof)
                return;
            void'(pass_records[s].pop_front());
            passes_judged[s]++;
            for (int key = 0; key < 512; key++) begin
                bit always_filled;
                bit refilled;
                if (record.imaged[key]) begin
                    if (refill_watch[s][key])
                        refill_imaged[s]++;
                    refill_watch[s][key] = 1'b0;
                    continue;
                end
                level_history(s, key, record.start_asof, record.end_asof, always_filled, refilled);
                if (always_filled)
                    report_error($sformatf("shard %0d: the pass from as-of stamp %0d to %0d skipped %s, which held orders throughout",
                                           s, record.start_asof, record.end_asof, side_level(key)));
                if (refilled) begin
                    refill_skips[s]++;
                    refill_watch[s][key] = 1'b1;
                end else if (refill_watch[s][key] && !always_filled) begin
                    refill_watch[s][key] = 1'b0;
                end
            end
        end
    endfunction

    // Egress decoding

    // Stream of a message: 0 delta, 1 image, 2 none, 3 not allowed in a numbered beat
    function automatic int stream_of(input logic [127:0] message);
        case (message[127:124])
            MSG_EMPTY: return 2;
            MSG_ADD, MSG_REDUCE, MSG_EXECUTE, MSG_DELETE, MSG_REJECT: return 0;
            MSG_STAMP: return message[121] ? 1 : 0;
            MSG_LEVEL, MSG_ORDER, MSG_LEVEL_END, MSG_PASS_START, MSG_PASS_END: return 1;
            default: return 3;
        endcase
    endfunction

    function automatic bit carries_low_stamp(input logic [127:0] message);
        case (message[127:124])
            MSG_ADD, MSG_REDUCE, MSG_EXECUTE, MSG_DELETE, MSG_REJECT, MSG_LEVEL, MSG_ORDER, MSG_LEVEL_END: return 1'b1;
            default: return 1'b0;
        endcase
    endfunction

    // Extend the seven low stamp bits of a message of one stream
    function automatic logic [63:0] extend_stamp(input int s, input int stream, input logic [127:0] message);
        logic [63:0] full;
        if (!stream_upper_valid[s][stream]) begin
            report_error($sformatf("shard %0d: %s message %h without a STAMP since reset", s, stream ? "image" : "delta", message));
            return '0;
        end
        full = {stream_upper[s][stream], message[121:115]};
        stream_stamped[s][stream] = 1'b1;
        if (full < stream_last[s][stream])
            report_error($sformatf("shard %0d: %s stamp falls from %0d to %0d (message %h)", s, stream ? "image" : "delta",
                                   stream_last[s][stream], full, message));
        stream_last[s][stream] = full;
        return full;
    endfunction

    function automatic void set_upper(input int s, input int stream, input logic [63:0] full);
        if (full < stream_last[s][stream])
            report_error($sformatf("shard %0d: %s stamp marker %0d below the last stamp %0d", s, stream ? "image" : "delta",
                                   full, stream_last[s][stream]));
        if (stream_upper_valid[s][stream] && stream_upper[s][stream] != full[63:7])
            upper_changes[s][stream]++;
        stream_upper[s][stream] = full[63:7];
        stream_upper_valid[s][stream] = 1'b1;
        stream_last[s][stream] = full;
    endfunction

    // Event interval and latency of one delta
    function automatic void measure_delta(input int s, input logic [63:0] stamp);
        int index;
        int latency;
        index = stamp_event[stamp];
        latency = int'(cycle - event_accept_cycle[index]);
        if (latency > latency_max)
            latency_max = latency;
        latency_count++;

        // A delta whose shard had nothing else in flight is offered at once
        if (previous_delta_valid[s] && previous_delta_cycle[s] < event_accept_cycle[index] && contention_cycle < event_accept_cycle[index] &&
            event_unstalled[index]) begin
            bit alone;
            alone = 1'b1;
            if (expected_next[s] < expected_count[s]) begin
                logic [63:0] later_stamp;
                later_stamp = delta_word[expected_list[s][expected_next[s]]][191:128];
                if (later_stamp < next_stamp && stamp_event[later_stamp] >= 0 && event_accept_cycle[stamp_event[later_stamp]] <= cycle)
                    alone = 1'b0;
            end
            if (alone) begin
                alone_deltas++;
                if (last_taken_delta[s])
                    alone_after_delta++;
                if (latency > alone_latency_max)
                    alone_latency_max = latency;
                if (latency > LATENCY_ALONE_CYCLES)
                    report_error($sformatf("shard %0d: delta of stamp %0d left %0d cycles after its event with nothing else of the shard in flight, more than %0d",
                                           s, stamp, latency, LATENCY_ALONE_CYCLES));
            end
        end

        // Egress spacing of deltas whose events were both taken while the ingest was blocked
        if (previous_delta_valid[s] && event_blocked_pair[index]) begin
            egress_interval_sum[s] += cycle - previous_delta_cycle[s];
            egress_interval_pairs[s]++;
        end
        previous_delta_cycle[s] = cycle;
        previous_delta_valid[s] = 1'b1;
    endfunction

    function automatic void take_delta(input int s, input logic [127:0] message, input logic [63:0] stamp);
        int index;
        last_delta_cycle = cycle;
        if (!checking)
            return;
        if (expected_next[s] >= expected_count[s]) begin
            report_error($sformatf("shard %0d: unexpected delta %h with stamp %0d", s, message, stamp));
            return;
        end
        index = expected_list[s][expected_next[s]];
        if (delta_has_alternative[index] && message === delta_alternative[index] && stamp === delta_word[index][191:128]) begin
            delta_word[index][127:0] = message;
            delta_took_alternative[index] = 1'b1;
            if (index == race_index[s])
                base_history[s].push_back('{first_stamp: stamp, base: race_base[s]});
        end
        if (message !== delta_word[index][127:0] || stamp !== delta_word[index][191:128])
            report_error($sformatf("shard %0d delta %0d: got %h with stamp %0d, expected %h with stamp %0d",
                                   s, expected_next[s], message, stamp, delta_word[index][127:0], delta_word[index][191:128]));
        delta_cycle[index] = cycle;
        expected_next[s]++;
        deltas_received++;
        if (delta_word[index][191:128] > MAX_EVENTS || stamp_event[delta_word[index][191:128]] < 0 ||
            event_shard[stamp_event[delta_word[index][191:128]]] != s) begin
            report_error($sformatf("shard %0d: stamp %0d was not steered to this shard", s, delta_word[index][191:128]));
            return;
        end
        apply_live(s, message, delta_word[index][191:128]);
        check_hold_bound(s, stamp_event[delta_word[index][191:128]]);
        measure_delta(s, delta_word[index][191:128]);
        join_delta(s, message, delta_word[index][191:128]);
        judge_passes(s);
    endfunction

    function automatic void take_image(input int s, input logic [127:0] message, input logic [63:0] stamp);
        logic [3:0] kind;
        int key;
        order_entry_t order;
        kind = message[127:124];
        key = int'({message[114], message[113:106]});
        image_messages[s]++;
        image_last_cycle[s] = cycle;
        if (image_forbidden[s])
            report_error($sformatf("shard %0d: image message %h while the walker is disabled", s, message));
        if (expect_pass_start[s]) begin
            if (kind != MSG_PASS_START)
                report_error($sformatf("shard %0d: image message %h after the walker was enabled, expected PASS_START", s, message));
            expect_pass_start[s] = 1'b0;
        end
        case (kind)
            MSG_PASS_START: begin
                if (!pass_stamp_pending[s] || pass_stamp_value[s] != stamp)
                    report_error($sformatf("shard %0d: PASS_START of as-of stamp %0d without a pass STAMP of that stamp ahead of it in the delta stream",
                                           s, stamp));
                pass_stamp_pending[s] = 1'b0;
                if (image_in_level[s])
                    report_error($sformatf("shard %0d: PASS_START inside the image of %s", s, side_level(image_key[s])));
                image_in_pass[s] = 1'b1;
                join_pass_start(s, stamp);
                pass_open[s] = checking;
                pass_current[s].start_asof = stamp;
                pass_current[s].imaged = '0;
                start_pass_time(s, stamp);
            end
            MSG_PASS_END: begin
                if (!image_in_pass[s] || image_in_level[s])
                    report_error($sformatf("shard %0d: PASS_END outside a pass or inside a level image", s));
                image_in_pass[s] = 1'b0;
                passes_seen[s]++;
                if (previous_blocked && previous_ingest_shard == s && cycle - previous_ingest_cycle < 20)
                    loaded_passes[s]++;
                join_pass_end(s, stamp);
                check_pass_time(s, stamp);
                if (pass_open[s] && checking) begin
                    pass_current[s].end_asof = stamp;
                    pass_records[s].push_back(pass_current[s]);
                    judge_passes(s);
                end
                pass_open[s] = 1'b0;
                note_restart_pass_end(s);
            end
            MSG_LEVEL: begin
                if (!image_in_pass[s] || image_in_level[s])
                    report_error($sformatf("shard %0d: LEVEL %h outside a pass or inside another level image", s, message));
                if (message[94:64] != 0 || message[31:0] != 0)
                    report_error($sformatf("shard %0d: LEVEL %h has bits set in reserved fields", s, message));
                image_in_level[s] = 1'b1;
                image_key[s] = key;
                image_asof[s] = stamp;
                image_count[s] = int'(message[105:95]);
                image_seen[s] = 0;
                image_price[s] = message[63:32];
                image_orders[s].delete();
                pass_current[s].imaged[key] = 1'b1;
                note_pass_level(s, key);
                if (checking && message[63:32] != base_at(s, stamp) + 32'(key % 256))
                    report_error($sformatf("shard %0d: LEVEL of %s at as-of stamp %0d has price %0d, but BAND_BASE %0d plus the level is %0d",
                                           s, side_level(key), stamp, message[63:32], base_at(s, stamp), base_at(s, stamp) + 32'(key % 256)));
            end
            MSG_ORDER: begin
                if (!image_in_level[s])
                    report_error($sformatf("shard %0d: ORDER %h outside a level image", s, message));
                if (message[114:106] != 0)
                    report_error($sformatf("shard %0d: ORDER %h has bits set in reserved fields", s, message));
                image_seen[s]++;
                pass_orders[s]++;
                order.handle = message[105:96];
                order.quantity = message[95:64];
                order.order_id = message[63:0];
                order.asof = stamp;
                image_orders[s].push_back(order);
            end
            MSG_LEVEL_END: begin
                if (!image_in_level[s] || key != image_key[s])
                    report_error($sformatf("shard %0d: LEVEL_END %h does not close the image of %s", s, message, side_level(image_key[s])));
                if (message[104:0] != 0)
                    report_error($sformatf("shard %0d: LEVEL_END %h has bits set in reserved fields", s, message));
                if (!message[105] && image_seen[s] != image_count[s])
                    report_error($sformatf("shard %0d: unchanged image of %s has %0d orders, its LEVEL counts %0d",
                                           s, side_level(key), image_seen[s], image_count[s]));
                if (image_count[s] == 0 && !message[105])
                    report_error($sformatf("shard %0d: image of empty %s", s, side_level(key)));
                image_in_level[s] = 1'b0;
                levels_imaged_seen[s]++;
                if (message[105])
                    changed_seen[s]++;
                check_collisions(s, key, message[105], stamp);
                join_level_end(s, key, stamp);
            end
            default: ;
        endcase
    endfunction

    // Time a pass of a shard that has applied no event since the start of its last complete pass, so
    // that the level map holds exactly the levels with orders. With no event, no gap request and no
    // backpressure, the pass must end within one slot per image message, the cycles of the searches
    // that leave a group of sixteen levels without a find, and one slot of alignment.
    function automatic void start_pass_time(input int s, input logic [63:0] asof);
        pass_timed[s] = checking && quiet_pass_valid[s] && quiet_pass_asof[s] == asof
            && accepted_for_shard[s] == expected_next[s] && contention_cycle < cycle;
        pass_start_cycle[s] = cycle;
        pass_start_accepted[s] = accepted_for_shard[s];
        pass_levels[s] = 0;
        pass_orders[s] = 0;
        pass_group_searches[s] = 0;
        pass_last_key[s] = -1;
    endfunction

    // A search from just past a level finds the level's own group first; it costs a second group step
    // when no later level of that group is set
    function automatic void note_pass_level(input int s, input int key);
        if (pass_last_key[s] >= 0 && pass_last_key[s] % 16 != 15 && key / 16 != pass_last_key[s] / 16)
            pass_group_searches[s]++;
        pass_last_key[s] = key;
        pass_levels[s]++;
    endfunction

    function automatic void check_pass_time(input int s, input logic [63:0] asof);
        bit quiet;
        longint bound;
        longint slack;
        if (pass_last_key[s] >= 0 && pass_last_key[s] % 16 != 15)
            pass_group_searches[s]++;
        quiet = asof == pass_current[s].start_asof && accepted_for_shard[s] == pass_start_accepted[s]
            && accepted_for_shard[s] == expected_next[s];
        if (pass_timed[s] && quiet && contention_cycle < pass_start_cycle[s]) begin
            bound = SLOT_CYCLES * (2 * pass_levels[s] + pass_orders[s]) + GROUP_SEARCH_CYCLES * pass_group_searches[s]
                + SLOT_CYCLES;
            slack = bound - (cycle - pass_start_cycle[s]);
            pass_time_checks++;
            if (slack < pass_time_slack_min)
                pass_time_slack_min = slack;
            if (cycle - pass_start_cycle[s] > pass_time_longest)
                pass_time_longest = cycle - pass_start_cycle[s];
            if (slack < 0)
                report_error($sformatf("shard %0d: pass of %0d levels and %0d orders with %0d group searches ended %0d cycles after its PASS_START, %0d past its bound of %0d",
                                       s, pass_levels[s], pass_orders[s], pass_group_searches[s], cycle - pass_start_cycle[s], -slack, bound));
        end
        quiet_pass_valid[s] = checking && quiet;
        quiet_pass_asof[s] = asof;
        pass_timed[s] = 1'b0;
    endfunction

    // Position of the first expected delta of a shard with a stamp above the given one
    function automatic int first_delta_above(input int s, input logic [63:0] stamp);
        int low;
        int high;
        low = 0;
        high = expected_count[s];
        while (low < high) begin
            int middle;
            middle = (low + high) / 2;
            if (delta_word[expected_list[s][middle]][191:128] > stamp)
                high = middle;
            else
                low = middle + 1;
        end
        return low;
    endfunction

    // Updates of a level between its LEVEL and LEVEL_END as-of stamps make the image changed and count as collisions
    function automatic void check_collisions(input int s, input int key, input logic changed, input logic [63:0] end_asof);
        int updates;
        if (!checking)
            return;
        updates = 0;
        for (int i = first_delta_above(s, image_asof[s]); i < expected_count[s]; i++) begin
            logic [199:0] word;
            word = delta_word[expected_list[s][i]];
            if (word[191:128] > end_asof)
                break;
            if (word[127:124] != MSG_REJECT && message_key(word[127:0]) == key)
                updates++;
        end
        collisions_expected[s] += updates;
        if (updates > 0)
            collision_images++;
        if (changed != (updates > 0))
            report_error($sformatf("shard %0d: LEVEL_END of %s has changed %0d, but %0d updates lie between as-of stamps %0d and %0d",
                                   s, side_level(key), changed, updates, image_asof[s], end_asof));
    endfunction

    // An idle beat in a shard's slot while its next image beat already stood is an error. The
    // beat's first message was read before the shard applied its next event, whose delta left
    // the egress at a known cycle, so an idle beat well after that cycle passed over the image.
    function automatic void check_image_wait(input int s, input logic [63:0] asof);
        int next;
        longint lead;
        if (!checking || last_idle_cycle[s] <= last_image_cycle[s]) begin
            last_image_cycle[s] = cycle;
            return;
        end
        next = first_delta_above(s, asof);
        if (next < expected_next[s]) begin
            lead = last_idle_cycle[s] - delta_cycle[expected_list[s][next]];
            idle_bound_checks++;
            if (lead > idle_lead_max)
                idle_lead_max = lead;
            if (lead > IMAGE_OFFER_CYCLES)
                report_error($sformatf("shard %0d: idle beat in its slot at cycle %0d, %0d cycles after the delta of stamp %0d, ahead of an image beat read at as-of stamp %0d",
                                       s, last_idle_cycle[s], lead, delta_word[expected_list[s][next]][191:128], asof));
        end
        last_image_cycle[s] = cycle;
    endfunction

    // An image beat whose messages were read after the shard applied an event went out ahead of that
    // event's delta only if the shard held a lone delta head. The hold needs a delta beat as the
    // shard's last taken beat and a later event of the shard waiting, which must have been accepted
    // at the ingest at least HOLD_WAIT_CYCLES before the image beat left (two cycles from the offer
    // to its taken pulse and two boundary registers that the event must cross).
    function automatic void check_image_hold(input int s, input logic [63:0] asof);
        int passed;
        int position;
        longint lead;
        logic [63:0] held_stamp;
        logic [63:0] later_stamp;
        if (!checking)
            return;
        position = expected_next[s];
        passed = first_delta_above(s, asof) - position;
        if (passed <= 0)
            return;
        hold_checks++;
        held_stamp = delta_word[expected_list[s][position]][191:128];
        if (passed > 1) begin
            report_error($sformatf("shard %0d: image beat read at as-of stamp %0d left ahead of %0d deltas of its shard, from stamp %0d",
                                   s, asof, passed, held_stamp));
            return;
        end
        if (!last_taken_delta[s]) begin
            report_error($sformatf("shard %0d: image beat read at as-of stamp %0d left ahead of the delta of stamp %0d, but the shard's last beat was not a delta beat",
                                   s, asof, held_stamp));
            return;
        end
        lead = -1;
        if (position + 1 < expected_count[s]) begin
            later_stamp = delta_word[expected_list[s][position + 1]][191:128];
            if (later_stamp < next_stamp && stamp_event[later_stamp] >= 0)
                lead = cycle - event_accept_cycle[stamp_event[later_stamp]];
        end
        if (lead < hold_lead_min)
            hold_lead_min = lead;
        if (lead < HOLD_WAIT_CYCLES)
            report_error($sformatf("shard %0d: image beat read at as-of stamp %0d left ahead of the delta of stamp %0d while no later event of the shard was waiting (%0s)",
                                   s, asof, held_stamp, lead < 0 ? "none accepted" : $sformatf("next accepted %0d cycles before", lead)));
    endfunction

    // One message of a numbered beat
    function automatic void take_message(input int s, input logic [127:0] message);
        int stream;
        logic [63:0] stamp;
        stream = stream_of(message);
        if (message[127:124] == MSG_STAMP) begin
            if (message[120:64] != 0)
                report_error($sformatf("shard %0d: STAMP %h has bits set in reserved fields", s, message));
            stamp_markers[s][stream]++;
            set_upper(s, stream, message[63:0]);
            if (stream == 0 && !delta_marker_seen[s]) begin
                delta_marker_seen[s] = 1'b1;
                delta_marker_stamp[s] = message[63:0];
                join_stamp_index[s] = expected_next[s];
            end
            return;
        end
        if (message[127:124] == MSG_PASS_START || message[127:124] == MSG_PASS_END) begin
            if (message[121:64] != 0)
                report_error($sformatf("shard %0d: pass marker %h has bits set in reserved fields", s, message));
            set_upper(s, 1, message[63:0]);
            stream_stamped[s][1] = 1'b1;
            take_image(s, message, message[63:0]);
            return;
        end
        stamp = extend_stamp(s, stream, message);
        if (stream == 0)
            take_delta(s, message, stamp);
        else
            take_image(s, message, stamp);
    endfunction

    // Expected REPLAY_MISS message of one range
    function automatic logic [127:0] miss_message(input longint first, input longint count);
        logic [127:0] message;
        message = '0;
        if (count <= 0)
            return message;
        message[127:124] = MSG_REPLAY_MISS;
        message[105:96] = 10'(count);
        message[47:0] = 48'(first);
        return message;
    endfunction

    // Answer of the current gap request under one value of the next beat number
    function automatic void gap_plan(input int candidate, output bit miss, output logic [255:0] miss_beat,
                                     output longint held_first, output longint held_count);
        longint base;
        longint window;
        longint last;
        longint below;
        longint above_first;
        base = gap_base[candidate];
        window = base > GAP_WINDOW ? base - GAP_WINDOW : 0;
        last = gap_first + gap_count;
        below = (gap_first < window) ? ((last < window ? last : window) - gap_first) : 0;
        above_first = gap_first > base ? gap_first : base;
        held_first = gap_first > window ? gap_first : window;
        held_count = (last < base ? last : base) - held_first;
        if (held_count < 0)
            held_count = 0;
        miss_beat = {miss_message(above_first, last > base ? last - above_first : 0), miss_message(gap_first, below)};
        miss = below > 0 || last > base;
    endfunction

    function automatic longint gap_length(input int candidate);
        bit miss;
        logic [255:0] miss_beat;
        longint held_first;
        longint held_count;
        gap_plan(candidate, miss, miss_beat, held_first, held_count);
        return held_count + (miss ? 1 : 0);
    endfunction

    function automatic void take_replay(input logic [255:0] beat);
        bit matched;
        bit complete;
        replay_beats++;
        if (!gap_pending) begin
            report_error($sformatf("replay beat %h with no gap request to answer", beat));
            return;
        end
        matched = 1'b0;
        for (int c = 0; c < GAP_CANDIDATES; c++) begin
            bit miss;
            logic [255:0] miss_beat;
            logic [255:0] expected;
            longint held_first;
            longint held_count;
            longint number;
            if (!gap_alive[c])
                continue;
            gap_plan(c, miss, miss_beat, held_first, held_count);
            if (miss && gap_answer_index == 0) begin
                expected = miss_beat;
            end else begin
                number = held_first + gap_answer_index - (miss ? 1 : 0);
                expected = beat_history[number % BEAT_HISTORY];
            end
            if (gap_answer_index >= held_count + (miss ? 1 : 0) || beat !== expected)
                gap_alive[c] = 1'b0;
            else
                matched = 1'b1;
        end
        if (!matched) begin
            bit miss;
            logic [255:0] miss_beat;
            longint held_first;
            longint held_count;
            gap_plan(0, miss, miss_beat, held_first, held_count);
            report_error($sformatf("replay beat %0d of the answer to first %0d count %0d (next beat %0d at acceptance, %0d held): got %h",
                                   gap_answer_index, gap_first, gap_count, gap_base[0], held_count, beat));
            $display("    expected %h", (miss && gap_answer_index == 0) ? miss_beat :
                     beat_history[(held_first + gap_answer_index - (miss ? 1 : 0)) % BEAT_HISTORY]);
            gap_pending = 1'b0;
            return;
        end
        gap_answer_index++;
        complete = 1'b1;
        for (int c = 0; c < GAP_CANDIDATES; c++)
            if (gap_alive[c] && gap_answer_index < gap_length(c))
                complete = 1'b0;
        if (complete) begin
            for (int c = 0; c < GAP_CANDIDATES; c++)
                if (gap_alive[c]) begin
                    bit miss;
                    logic [255:0] miss_beat;
                    longint held_first;
                    longint held_count;
                    gap_plan(c, miss, miss_beat, held_first, held_count);
                    gap_missing += miss_beat[233:224] + miss_beat[105:96];
                    if (miss)
                        gap_miss_beats++;
                    if (held_count >= GAP_WINDOW - 3)
                        gap_full_windows++;
                    if (held_count >= GAP_WINDOW - 3 && gap_delta_beats >= GAP_WINDOW / 4 &&
                        10 * gap_offered_cycles >= 9 * (cycle - gap_accept_cycle))
                        gap_loaded_windows++;
                    $display("gap answer complete: first %0d count %0d, %0d held beats replayed%s after %0d cycles, %0d delta beats beside them, events offered in %0d cycles",
                             gap_first, gap_count, held_count, miss ? " and a miss beat" : "", cycle - gap_accept_cycle,
                             gap_delta_beats, gap_offered_cycles);
                    break;
                end
            gap_pending = 1'b0;
        end
    endfunction

    // A numbered beat may not overwrite a held beat that is still to be replayed
    function automatic void check_overwrite(input longint number);
        bit violation;
        bit any;
        longint old;
        if (!gap_pending || number < GAP_WINDOW)
            return;
        old = number - GAP_WINDOW;
        violation = 1'b1;
        any = 1'b0;
        for (int c = 0; c < GAP_CANDIDATES; c++) begin
            bit miss;
            logic [255:0] miss_beat;
            longint held_first;
            longint held_count;
            if (!gap_alive[c])
                continue;
            any = 1'b1;
            gap_plan(c, miss, miss_beat, held_first, held_count);
            if (!(old >= held_first && old < held_first + held_count &&
                  old - held_first + (miss ? 1 : 0) >= gap_answer_index))
                violation = 1'b0;
        end
        if (any && violation)
            report_error($sformatf("beat %0d published over held beat %0d before its replay", number, old));
    endfunction

    // A numbered beat issued now might be held back to keep a beat still to be replayed. The next beat
    // number can run up to three beats ahead of the port, and the replay reads up to two beats ahead.
    function automatic bit gap_may_block();
        if (!gap_pending)
            return 1'b0;
        for (int c = 0; c < GAP_CANDIDATES; c++) begin
            bit miss;
            logic [255:0] miss_beat;
            longint held_first;
            longint held_count;
            longint replayed;
            if (!gap_alive[c])
                continue;
            gap_plan(c, miss, miss_beat, held_first, held_count);
            replayed = gap_answer_index - (miss ? 1 : 0);
            if (replayed < 0)
                replayed = 0;
            for (int ahead = 0; ahead <= 3; ahead++) begin
                longint old;
                old = beat_number + ahead - GAP_WINDOW;
                if (old >= held_first + replayed && old < held_first + held_count)
                    return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Bound the time that a delta can wait in its shard. Its event applies at most EVENT_CYCLES_MAX
    // cycles after the shard's previous one, so a delta whose chain of events began on an idle shard
    // is formed no later than a known cycle. From there the delta leaves within the alone latency,
    // or in the slot after the shard's previous delta beat, plus the longest hold behind an image beat.
    // A slot that a gap request's setup or the overwrite rule may have taken, and a pass STAMP beat of
    // the shard, each cost one more slot.
    function automatic void check_hold_bound(input int s, input int index);
        longint deadline;
        longint slack;
        int extra;
        if (!checking || index < 0 || !hold_judged[index])
            return;
        if (egress_stall_cycle >= event_accept_cycle[index] - 2)
            return;
        extra = (unclear_slots[s] - hold_unclear_mark[index]) + (pass_stamp_beats[s] - hold_stamp_mark[index]);
        deadline = hold_virtual[index] + LATENCY_ALONE_CYCLES;
        if (previous_delta_beat_cycle[s] + 4 > deadline)
            deadline = previous_delta_beat_cycle[s] + 4;
        deadline += HOLD_LIMIT_CYCLES + 4 * extra;
        slack = deadline - cycle;
        held_checks++;
        if (slack < held_slack_min)
            held_slack_min = slack;
        if (slack < 0)
            report_error($sformatf("shard %0d: delta of the event accepted at cycle %0d left %0d cycles after its bound (%0d slots lost to gap requests or pass STAMPs), so it waited more than %0d cycles in its shard",
                                   s, event_accept_cycle[index], -slack, extra, HOLD_LIMIT_CYCLES));
    endfunction

    // Judge an accepted event's delta if its shard was idle or ran a short chain of events from idle
    function automatic void note_hold_chain(input int s, input int index);
        int outstanding;
        outstanding = accepted_for_shard[s] - expected_next[s];
        if (outstanding == 0) begin
            chain_open[s] = 1'b1;
            chain_virtual[s] = cycle;
        end else if (chain_open[s] && outstanding <= CHAIN_OUTSTANDING) begin
            chain_virtual[s] += EVENT_CYCLES_MAX;
            if (chain_virtual[s] < cycle)
                chain_virtual[s] = cycle;
        end else begin
            chain_open[s] = 1'b0;
        end
        event_unstalled[index] = ingest_stall_cycle < cycle - 8;
        if (!event_unstalled[index])
            chain_open[s] = 1'b0;
        hold_judged[index] = chain_open[s];
        hold_virtual[index] = chain_virtual[s];
        hold_unclear_mark[index] = unclear_slots[s];
        hold_stamp_mark[index] = pass_stamp_beats[s];
    endfunction

    // An accepted event can wait in the top while the ingest is blocked, so recent ones are not judged
    function automatic void note_ingest_stall();
        ingest_stall_cycle = cycle;
        for (int s = 0; s < 4; s++)
            chain_open[s] = 1'b0;
        for (int i = ingest_index - 1; i >= 0 && i >= ingest_index - 6; i--)
            if (event_accept_cycle[i] >= cycle - 4) begin
                hold_judged[i] = 1'b0;
                event_unstalled[i] = 1'b0;
            end
    endfunction

    function automatic void take_numbered(input logic [255:0] beat);
        logic [127:0] first;
        logic [127:0] second;
        int s;
        int stream;
        logic [63:0] first_stamp;
        bit pass_stamp;
        first = beat[127:0];
        second = beat[255:128];
        s = int'(first[123:122]);
        check_overwrite(beat_number);
        beat_history[beat_number % BEAT_HISTORY] = beat;
        beat_number++;

        // Frame slot
        if (!slot_locked) begin
            slot_locked = 1'b1;
            slot = s;
        end else if (s != slot) begin
            report_error($sformatf("beat %h of shard %0d in slot %0d", beat, s, slot));
        end

        // Beat structure
        stream = stream_of(first);
        if (stream > 1) begin
            report_error($sformatf("numbered beat %h starts with message type %0d", beat, first[127:124]));
            return;
        end
        if (second[127:124] != MSG_EMPTY) begin
            if (stream_of(second) != stream || second[123:122] != first[123:122]) begin
                report_error($sformatf("beat %h mixes streams, shards or message types", beat));
                return;
            end
            if (second[127:124] == MSG_STAMP)
                report_error($sformatf("beat %h ends with a STAMP", beat));
        end else if (second != 0) begin
            report_error($sformatf("beat %h: EMPTY message with bits set", beat));
        end
        pass_stamp = first[127:124] == MSG_STAMP && stream == 0 && second[127:124] == MSG_EMPTY;
        if (first[127:124] == MSG_STAMP && !carries_low_stamp(second) && !pass_stamp)
            report_error($sformatf("beat %h: STAMP not followed by a stamped message of its stream", beat));

        // A pass STAMP stands alone and carries the stamp of the shard's next PASS_START
        if (pass_stamp) begin
            if (pass_stamp_pending[s])
                report_error($sformatf("shard %0d: pass STAMP %h while the one of stamp %0d has no PASS_START yet", s, first,
                                       pass_stamp_value[s]));
            pass_stamp_pending[s] = 1'b1;
            pass_stamp_value[s] = first[63:0];
        end

        // Any other STAMP stands only at the first stamped message of its stream or where the upper stamp bits change
        if (first[127:124] == MSG_STAMP && !pass_stamp && stream_stamped[s][stream] && stream_upper[s][stream] == first[63:7])
            report_error($sformatf("shard %0d: STAMP %h although the %s stream's upper stamp bits are unchanged", s, first,
                                   stream ? "image" : "delta"));

        take_message(s, first);
        first_stamp = stream_last[s][1];
        if (second[127:124] != MSG_EMPTY)
            take_message(s, second);
        if (stream == 1) begin
            check_image_wait(s, first[127:124] == MSG_STAMP ? stream_last[s][1] : first_stamp);
            check_image_hold(s, stream_last[s][1]);
        end
        last_taken_delta[s] = stream == 0;
        note_placement(s, stream, first, second);
        if (stream == 0 && first[127:124] == MSG_STAMP && second[127:124] == MSG_EMPTY)
            pass_stamp_beats[s]++;
        if (stream == 0 && (stream_of(second) == 0 && second[127:124] != MSG_STAMP || first[127:124] != MSG_STAMP))
            previous_delta_beat_cycle[s] = cycle;
    endfunction

    // Count STAMP beats that directly follow a lone-message beat of their stream and shard. Of the delta
    // stream, count apart those that left in the next slot of their shard behind a lone beat that itself
    // followed the stream's previous beat in the next slot, so that its queue was backed up.
    function automatic void note_placement(input int s, input int stream, input logic [127:0] first, input logic [127:0] second);
        bit next_slot;
        next_slot = transfer_count - stream_beat_transfer[s][stream] == 4;
        if (first[127:124] == MSG_STAMP && second[127:124] != MSG_EMPTY && lone_beat[s][stream]) begin
            placement_seen[stream]++;
            if (stream == 0 && lone_backed[s][stream] && next_slot)
                placement_backed++;
        end
        lone_beat[s][stream] = second[127:124] == MSG_EMPTY && first[127:124] != MSG_STAMP && carries_low_stamp(first);
        lone_backed[s][stream] = next_slot;
        stream_beat_transfer[s][stream] = transfer_count;
    endfunction

    function automatic void take_beat(input logic [255:0] beat, input logic replay);
        bit idle;
        bit image;
        if (trace)
            $display("beat cycle %0d slot %0d%s: %h %h", cycle, slot, replay ? " replay" : "", beat[255:128], beat[127:0]);
        idle = !replay && beat[127:124] == MSG_IDLE;
        image = !replay && !idle && stream_of(beat[127:0]) == 1;
        transfer_count++;

        // A slot in which a shard's delta beat may have been held back by a gap request
        if (slot_locked && (transfers_since_accept < SETUP_TRANSFERS || gap_may_block()))
            unclear_slots[slot]++;

        // Once the answer's held beats are read, a replay beat goes ahead of images and idle beats
        if (gap_pending) begin
            gap_transfers++;
            if (replay && !gap_reading && beat[127:124] != MSG_EMPTY && beat[127:124] != MSG_REPLAY_MISS) begin
                gap_reading = 1'b1;
                gap_read_transfer = gap_transfers;
                if (gap_transfers > gap_first_read_max)
                    gap_first_read_max = gap_transfers;
            end
            if (gap_reading && (idle || image) && gap_transfers - gap_read_transfer > READ_CATCH_UP)
                report_error($sformatf("%s beat in slot %0d while replay beat %0d of the answer was ready", idle ? "idle" : "image",
                                       slot, gap_answer_index));
            if (!replay && !idle && !image)
                gap_delta_beats++;
        end

        if (replay) begin
            take_replay(beat);
        end else if (idle) begin
            idle_beats++;
            if (slot_locked && !gap_pending && transfers_since_accept > 6)
                last_idle_cycle[slot] = cycle;
            if (beat[255:128] != 0 || beat[121:0] != 0)
                report_error($sformatf("idle beat %h has bits set", beat));
            if (!slot_locked) begin
                slot_locked = 1'b1;
                slot = int'(beat[123:122]);
            end else if (int'(beat[123:122]) != slot) begin
                report_error($sformatf("idle beat for slot %0d in slot %0d", beat[123:122], slot));
            end
        end else begin
            take_numbered(beat);
        end
        slot = (slot + 1) % 4;
    endfunction

    // Monitors

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle - watchdog_start > watchdog_cycles) begin
            report_error($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
            finish_run();
        end
        if (!rst_n) begin
            core_low_edges++;
            core_high_edges = 0;
            if (core_low_edges == 1)
                clear_core_state();
            if (core_low_edges > 3 && (ingest_ready !== 1'b0 || gap_ready !== 1'b0 || egress_valid !== 1'b0))
                report_error($sformatf("core reset: ingest_ready %b gap_ready %b egress_valid %b", ingest_ready, gap_ready, egress_valid));
        end else begin
            bit numbered;
            longint base;
            if (core_low_edges > 0) begin
                core_release_check = 1'b1;
                core_ready_seen = 1'b0;
                core_gap_ready_seen = 1'b0;
                core_egress_seen = 1'b0;
            end
            core_low_edges = 0;
            core_high_edges++;

            // Readiness after reset
            if (core_release_check) begin
                core_ready_seen |= ingest_ready === 1'b1;
                core_gap_ready_seen |= gap_ready === 1'b1 || gap_pending;
                core_egress_seen |= egress_valid === 1'b1;
                if (core_high_edges == 5) begin
                    if (!core_ready_seen || !core_gap_ready_seen || !core_egress_seen)
                        report_error($sformatf("after the core reset: ingest_ready %0s, gap_ready %0s, egress_valid %0s within 4 cycles",
                                               core_ready_seen ? "rose" : "stayed low", core_gap_ready_seen ? "rose" : "stayed low",
                                               core_egress_seen ? "rose" : "stayed low"));
                    core_release_check = 1'b0;
                end
            end
            if (core_high_edges >= 5 && ($isunknown(ingest_ready) || $isunknown(gap_ready) || $isunknown(egress_valid)))
                report_error("control outputs unknown after the core reset");

            // Ingest transfer
            if (ingest_valid && gap_pending)
                gap_offered_cycles++;
            if (ingest_valid && ingest_ready !== 1'b1) begin
                ingest_wait++;
                note_ingest_stall();
            end
            if (!ingest_valid && ingest_wait == 0)
                previous_blocked = 1'b0;
            if (ingest_valid && ingest_ready === 1'b1) begin
                int s;
                s = -1;
                for (int i = 3; i >= 0; i--)
                    if (instrument_table[i] == event_word[ingest_index][19:4])
                        s = i;
                if (trace)
                    $display("ingest cycle %0d event %0d shard %0d stamp %0d: %h", cycle, ingest_index, s, s < 0 ? 0 : next_stamp, ingest_data);
                event_shard[ingest_index] = s;
                event_accept_cycle[ingest_index] = cycle;

                // While the ingest is blocked on one shard, each transfer follows a returned credit
                if (ingest_wait > 0 && previous_blocked && s >= 0 && s == previous_ingest_shard) begin
                    interval_sum[s] += cycle - previous_ingest_cycle;
                    interval_pairs[s]++;
                    event_blocked_pair[ingest_index] = 1'b1;
                end
                previous_blocked = ingest_wait > 0;
                previous_ingest_shard = s;
                previous_ingest_cycle = cycle;
                ingest_wait = 0;
                events_sent++;
                if (s < 0) begin
                    dropped_seen++;
                end else begin
                    stamp_event[next_stamp] = ingest_index;
                    next_stamp++;
                    note_hold_chain(s, ingest_index);
                    accepted_for_shard[s]++;
                end
            end

            // Egress hold while not taken
            if (egress_held && (egress_valid !== 1'b1 || egress_data !== egress_held_data || egress_replay !== egress_held_replay))
                report_error("egress beat changed while egress_ready was low");
            if (egress_started && egress_valid !== 1'b1)
                report_error("egress_valid fell while out of reset");
            egress_started |= egress_valid === 1'b1;
            egress_held = egress_valid === 1'b1 && !egress_ready;
            egress_held_data = egress_data;
            egress_held_replay = egress_replay;

            // Cycles in which a delta may wait for other reasons than its own shard; a BAND_BASE write that
            // is taken holds the shard's events for two cycles
            if (!egress_ready || gap_pending || setup_active || base_write_active)
                contention_cycle = cycle;
            if (!egress_ready)
                egress_stall_cycle = cycle;

            // REPLAY_ENABLE: after a write of 1, gap_ready is high unless an answer is under way
            if (replay_write_open && ring_rsp_valid === 1'b1) begin
                replay_write_open = 1'b0;
                replay_settled_cycle = cycle;
                replay_settled_busy = gap_pending;
                assert (ring_rsp_error === 1'b0)
                else replay_fail($sformatf("write of %0d answered with ring_rsp_error", replay_write_value));
                replay_enabled = replay_write_value;
                replay_known = 1'b1;
                if (replay_write_value)
                    assert (gap_pending || gap_ready === 1'b1)
                    else replay_fail($sformatf("gap_ready %b at the first clk edge after the response of a write of 1, with no answer under way",
                                               gap_ready));
            end

            // While the bit is 0, no request is taken
            if (replay_known && !replay_enabled && !replay_write_open)
                assert (gap_ready === 1'b0)
                else replay_fail($sformatf("gap_ready %b %0d cycles after the response of a write of 0%s", gap_ready,
                                           cycle - replay_settled_cycle, gap_valid ? ", and the offered request was taken" : ""));

            // Gap handshake
            if (gap_pending && gap_ready === 1'b1)
                report_error("gap_ready high while an answer is under way");
            numbered = egress_valid === 1'b1 && egress_ready && !egress_replay && egress_data[127:124] != MSG_IDLE;
            base = beat_number;

            // Egress transfer
            if (egress_valid === 1'b1 && egress_ready) begin
                if ($isunknown(egress_data) || $isunknown(egress_replay))
                    report_error($sformatf("egress beat with unknown bits: %h", egress_data));
                else
                    take_beat(egress_data, egress_replay);
                transfers_since_accept++;
            end

            // Setup after any gap request, also of count 0: at most two numbered beats already issued reach the port
            if (setup_active) begin
                setup_ready_high &= egress_ready;
                if (egress_valid === 1'b1 && egress_ready) begin
                    setup_transfers++;
                    if (numbered)
                        setup_numbered++;
                end
                if (setup_transfers == 4) begin
                    if (setup_ready_high && gap_count == 0)
                        setup_empty_checks++;
                    if (setup_ready_high && setup_numbered > setup_numbered_max)
                        setup_numbered_max = setup_numbered;
                    if (setup_ready_high && setup_numbered > 2)
                        report_error($sformatf("%0d numbered beats in the first four transfers after the gap request of cycle %0d",
                                               setup_numbered, gap_accept_cycle));
                    setup_active = 1'b0;
                end
            end

            // Gap acceptance
            if (gap_valid && gap_ready === 1'b1) begin
                gap_accepted++;
                gap_first = longint'(gap_data[47:0]);
                gap_count = longint'(gap_data[57:48]);
                if (gap_count > GAP_WINDOW)
                    gap_count = GAP_WINDOW;
                for (int c = 0; c < GAP_CANDIDATES; c++) begin
                    gap_base[c] = base + c;
                    gap_alive[c] = 1'b1;
                end
                gap_answer_index = 0;
                gap_accept_cycle = cycle;
                gap_reading = 1'b0;
                gap_transfers = 0;
                gap_delta_beats = 0;
                gap_offered_cycles = 0;
                gap_pending = gap_count > 0;
                transfers_since_accept = 0;
                setup_active = 1'b1;
                setup_ready_high = 1'b1;
                setup_transfers = 0;
                setup_numbered = 0;
                if (trace)
                    $display("gap accepted cycle %0d: first %0d count %0d, %0d beats numbered", cycle, gap_first, gap_count, base);
            end
        end
    end

    always @(posedge ring_clk) begin
        if (!rst_n)
            core_low_ring_edges++;
        else
            core_low_ring_edges = 0;
        if (!ring_rst_n) begin
            ring_low_edges++;
            ring_high_edges = 0;
            if (ring_low_edges > 3) begin
                ring_outstanding = 0;
                if (replay_write_open) begin
                    replay_write_open = 1'b0;
                    replay_known = 1'b0;
                end
                if (ring_req_ready !== 1'b0 || ring_rsp_valid !== 1'b0)
                    report_error($sformatf("ring reset: ring_req_ready %b ring_rsp_valid %b", ring_req_ready, ring_rsp_valid));
            end
        end else begin
            if (ring_low_edges > 0) begin
                ring_release_check = 1'b1;
                ring_ready_seen = 1'b0;
            end
            ring_low_edges = 0;
            ring_high_edges++;
            if (ring_release_check && rst_n) begin
                ring_ready_seen |= ring_req_ready === 1'b1 || ring_outstanding > 0;
                if (ring_high_edges == 5) begin
                    if (!ring_ready_seen)
                        report_error("ring_req_ready did not rise within 4 ring_clk cycles of the ring reset");
                    ring_release_check = 1'b0;
                end
            end
            if (ring_high_edges >= 5 && rst_n && ($isunknown(ring_req_ready) || $isunknown(ring_rsp_valid)))
                report_error("ring control outputs unknown after the ring reset");
        end
        if (core_low_ring_edges > 4 && ring_req_ready !== 1'b0)
            report_error("ring_req_ready high while the core is in reset");
        if (ring_low_edges <= 3) begin
            if (ring_req_valid && ring_req_ready === 1'b1) begin
                if (ring_outstanding > 0)
                    report_error("ring request accepted while another is outstanding");
                ring_outstanding = 1;
                ring_requests++;
                if (ring_req_write && ring_req_addr == REG_REPLAY_ENABLE && rst_n) begin
                    replay_write_open = 1'b1;
                    replay_write_value = ring_req_wdata[0];
                    replay_write_cycle = cycle;
                end
            end
            if (ring_rsp_valid === 1'b1 && ring_rsp_ready) begin
                if (ring_outstanding == 0 && ring_low_edges == 0)
                    report_error($sformatf("ring response (data %h error %b) with no request outstanding", ring_rsp_rdata, ring_rsp_error));
                ring_outstanding = 0;
                ring_responses++;
            end
        end
    end

    // Withdraw the bench's own gap request after the edge that takes it
    always @(posedge clk) begin
        if (offer_open && gap_ready === 1'b1) begin
            offer_taken_cycle = cycle;
            #(drive_delay);
            gap_valid = 1'b0;
            offer_open = 1'b0;
        end
    end

    // Run the REPLAY_ENABLE runs in a process of their own. The bench's build expands every task in the
    // process that calls it, and the compiler's time grows faster than the size of one process.
    initial
        forever begin
            wait (replay_run != 0);
            if (replay_run == 1)
                run_replay_enable();
            else
                run_replay_reset();
            replay_run = 0;
        end

    // Drivers

    function automatic logic [255:0] ingest_word(input int index);
        logic [255:0] word;
        word = event_word[index][255:0];
        if (ingest_junk) begin
            word[255:192] = {$urandom, $urandom};
            word[31] = 1'($urandom);
        end
        return word;
    endfunction

    // Offer events first to last - 1 with their gaps; the first one at once when asked
    task automatic drive_events(input int first, input int last, input bit present_now = 1'b0);
        if (!present_now)
            clk_step();
        for (int i = first; i < last; i++) begin
            if (i > first || !present_now)
                repeat (int'(event_word[i][287:256]))
                    clk_step();
            ingest_index = i;
            ingest_data = ingest_word(i);
            ingest_valid = 1'b1;
            do
                @(posedge clk);
            while (ingest_ready !== 1'b1);
            #(drive_delay);
            ingest_valid = 1'b0;
        end
    endtask

    // Step to just after the next clk edge, where the bench drives
    task automatic clk_step();
        @(posedge clk);
        #(drive_delay);
    endtask

    task automatic drive_case_events(input int first, input int last);
        driver_done = 1'b0;
        drive_events(first, last);
        driver_done = 1'b1;
    endtask

    // One ring access; the request may already stand on the port
    task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                               output logic [31:0] rdata, output bit error, input bit presented = 1'b0);
        int waited;
        bit accepted;
        if (!presented)
            ring_present(write, address, data);
        ring_wait_accept(accepted);
        if (!accepted) begin
            report_error($sformatf("ring request to %h not accepted", address));
            rdata = '0;
            error = 1'b1;
            return;
        end
        waited = 0;
        do begin
            @(posedge ring_clk);
            waited++;
        end while (ring_rsp_valid !== 1'b1 && waited < 400);
        if (waited >= 400) begin
            report_error($sformatf("ring request to %h not answered", address));
            rdata = '0;
            error = 1'b1;
            return;
        end
        rdata = ring_rsp_rdata;
        error = ring_rsp_error;
    endtask

    // Put a request on the ring port just after a ring_clk edge
    task automatic ring_present(input bit write, input logic [15:0] address, input logic [31:0] data);
        @(posedge ring_clk);
        #(ring_drive_delay);
        ring_req_valid = 1'b1;
        ring_req_write = write;
        ring_req_addr = address;
        ring_req_wdata = data;
    endtask

    // Wait for the edge that takes the request, then withdraw it
    task automatic ring_wait_accept(output bit accepted);
        int waited;
        waited = 0;
        do begin
            @(posedge ring_clk);
            waited++;
        end while (ring_req_ready !== 1'b1 && waited < 400);
        #(ring_drive_delay);
        ring_req_valid = 1'b0;
        accepted = waited < 400;
    endtask

    task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] rdata;
        bit error;
        ring_access(1'b1, address, data, rdata, error);
        if (error || rdata != 0)
            report_error($sformatf("ring write %h to %h: error %b data %h", data, address, error, rdata));
        note_write(address, data);
    endtask

    task automatic ring_read(input logic [15:0] address, output logic [31:0] rdata);
        bit error;
        ring_access(1'b0, address, '0, rdata, error);
        if (error)
            report_error($sformatf("ring read of %h answered with an error", address));
    endtask

    task automatic ring_expect(input logic [15:0] address, input logic [31:0] value, input string name);
        logic [31:0] rdata;
        ring_read(address, rdata);
        if (rdata !== value)
            report_error($sformatf("%s (%h) reads %h, expected %h", name, address, rdata, value));
    endtask

    task automatic ring_expect_error(input bit write, input logic [15:0] address);
        logic [31:0] rdata;
        bit error;
        ring_access(write, address, 32'h5A5A_A5A5, rdata, error);
        if (!error)
            report_error($sformatf("ring %s of %h answered without an error", write ? "write" : "read", address));
    endtask

    // Follow the writes in the register model
    function automatic void note_write(input logic [15:0] address, input logic [31:0] data);
        int node;
        node = int'(address[15:12]);
        if (node == 0 && address[11:0] >= 12'h010 && address[11:0] <= 12'h013)
            instrument_table[address[1:0]] = data[15:0];
        if (node >= 1 && node <= 4 && address[11:0] == REG_BAND_BASE) begin
            band_base[node - 1] = data;
            base_history[node - 1].push_back('{first_stamp: 64'(next_stamp), base: data});
        end
        if (node >= 1 && node <= 4 && address[11:0] == REG_WALKER_ENABLE)
            walker_on[node - 1] = data[0];
    endfunction

    function automatic logic [15:0] shard_address(input int s, input logic [11:0] register);
        return {4'(s + 1), register};
    endfunction

    task automatic apply_config();
        for (int i = 0; i < config_total; i++)
            ring_write(config_word[i][47:32], config_word[i][31:0]);
        $display("config: %0d ring writes applied", config_total);
    endtask

    // Offer one gap request and wait for its answer
    task automatic gap_request(input longint first, input int count, input bit relative = 1'b0, input bit junk = 1'b0);
        longint started;
        clk_step();
        if (relative)
            first += beat_number;
        gap_data = {junk ? 6'h2A : 6'h00, 10'(count), 48'(first)};
        gap_valid = 1'b1;
        do
            @(posedge clk);
        while (gap_ready !== 1'b1);
        #(drive_delay);
        gap_valid = 1'b0;
        started = cycle;

        // Leave the setup cycles of a request with no answer to be judged
        if (count == 0)
            repeat (6) clk_step();
        while (gap_pending && cycle - started < 20000)
            clk_step();
        if (gap_pending) begin
            report_error($sformatf("gap request first %0d count %0d not answered", first, count));
            gap_pending = 1'b0;
        end
    endtask

    // Common steps

    // Both resets low together, then released a fraction of a cycle apart
    task automatic power_on(input real length_ns);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(length_ns);
        ring_rst_n = 1'b1;
        #(0.37);
        rst_n = 1'b1;
        repeat (8) @(posedge clk);
        repeat (2) @(posedge ring_clk);
    endtask

    task automatic progress(input string phase);
        $display("progress %0t cycle %0d %s: events %0d/%0d, deltas %0d outstanding, beats %0d, idle %0d, replays %0d, passes %0d %0d %0d %0d",
                 $realtime, cycle, phase, events_sent, event_total, outstanding_deltas(), beat_number, idle_beats, replay_beats,
                 passes_seen[0], passes_seen[1], passes_seen[2], passes_seen[3]);
    endtask

    // Wait until every expected delta is in, with a stall limit
    task automatic wait_for_deltas(input string phase);
        longint last_progress;
        int last_outstanding;
        int last_sent;
        last_progress = cycle;
        last_outstanding = -1;
        last_sent = -1;
        while (!driver_done || outstanding_deltas() > 0) begin
            repeat (100) @(posedge clk);
            if (outstanding_deltas() != last_outstanding || events_sent != last_sent) begin
                last_progress = cycle;
                last_outstanding = outstanding_deltas();
                last_sent = events_sent;
            end
            if (cycle - last_progress >= 20000) begin
                report_error($sformatf("%s: no progress for 20000 cycles with %0d deltas outstanding and %0d/%0d events sent",
                                       phase, outstanding_deltas(), events_sent, event_total));
                for (int s = 0; s < 4; s++)
                    if (expected_next[s] < expected_count[s])
                        $display("    shard %0d waits for delta %0d: %h", s, expected_next[s],
                                 delta_word[expected_list[s][expected_next[s]]]);
                finish_run();
            end
            if (cycle % 10000 < 100)
                progress(phase);
        end
        progress({phase, " done"});
    endtask

    // Wait for a late-joiner pass that began after the last delta
    task automatic wait_final_images();
        longint started;
        bit done;
        started = cycle;
        do begin
            repeat (50) @(posedge clk);
            done = 1'b1;
            for (int s = 0; s < 4; s++)
                if (walker_on[s] && !final_compare_done[s])
                    done = 1'b0;
        end while (!done && cycle - started < 100000);
        for (int s = 0; s < 4; s++)
            if (walker_on[s] && !final_compare_done[s])
                report_error($sformatf("shard %0d: no complete image pass after the last delta within 100000 cycles", s));
        $display("late joiner: %0d %0d %0d %0d passes compared, deepest level %0d orders, %0d deltas kept from ahead of PASS_START",
                 join_compares[0], join_compares[1], join_compares[2], join_compares[3], join_deepest, join_early_deltas);
        if (idle_bound_checks > 0)
            $display("image offers: %0d idle beats timed against the next image beat, the latest %0d cycles after the delta that bounds its read",
                     idle_bound_checks, idle_lead_max);
        if (gap_accepted > 0)
            $display("replay reads: first held beat at most %0d transfers after acceptance", gap_first_read_max);
        if (alone_deltas > 0)
            $display("lone deltas: %0d with nothing else of their shard in flight, %0d of them after a delta beat, at most %0d cycles",
                     alone_deltas, alone_after_delta, alone_latency_max);
        if (hold_checks > 0)
            $display("image hold: %0d image beats left ahead of a delta of their shard, the waiting event accepted at least %0d cycles before",
                     hold_checks, hold_lead_min);
        if (held_checks > 0)
            $display("delta wait: %0d deltas judged against the bound on the hold, the least slack %0d cycles", held_checks, held_slack_min);
        if (pass_time_checks > 0)
            $display("pass time: %0d passes of quiet shards judged against their bound, the longest %0d cycles, the least slack %0d cycles",
                     pass_time_checks, pass_time_longest, pass_time_slack_min);
    endtask

    task automatic check_counters();
        ring_expect(REG_STAMP_LO, 32'(next_stamp), "STAMP_LO");
        ring_expect(REG_STAMP_HI, 32'(next_stamp >> 32), "STAMP_HI");
        ring_expect(REG_DROPPED, 32'(dropped_seen), "DROPPED");
        for (int s = 0; s < 4; s++) begin
            ring_expect(shard_address(s, REG_EVENTS_APPLIED), 32'(expected_applied[s]), $sformatf("EVENTS_APPLIED of shard %0d", s));
            ring_expect(shard_address(s, REG_EVENTS_REJECTED), 32'(expected_rejected[s]), $sformatf("EVENTS_REJECTED of shard %0d", s));
        end
        $display("counters: STAMP, DROPPED and event counters of every shard read back");
    endtask

    // Stop every walker, read the image and egress counters, and start the walkers again
    task automatic check_image_counters();
        longint started;
        for (int s = 0; s < 4; s++)
            if (walker_on[s])
                walker_off(s);
        ring_expect(REG_BEATS, 32'(beat_number), "BEATS");
        ring_expect(REG_GAP_REQUESTS, 32'(gap_accepted), "GAP_REQUESTS");
        ring_expect(REG_REPLAY_MISSES, 32'(gap_missing), "REPLAY_MISSES");
        for (int s = 0; s < 4; s++) begin
            ring_expect(shard_address(s, REG_LEVELS_IMAGED), 32'(levels_imaged_seen[s]), $sformatf("LEVELS_IMAGED of shard %0d", s));
            ring_expect(shard_address(s, REG_PASSES), 32'(passes_seen[s]), $sformatf("PASSES of shard %0d", s));
            ring_expect(shard_address(s, REG_COLLISIONS), 32'(collisions_expected[s]), $sformatf("COLLISIONS of shard %0d", s));
        end
        $display("counters: BEATS %0d, GAP_REQUESTS %0d, REPLAY_MISSES %0d, LEVELS_IMAGED %0d %0d %0d %0d, COLLISIONS %0d %0d %0d %0d in %0d changed images",
                 beat_number, gap_accepted, gap_missing, levels_imaged_seen[0], levels_imaged_seen[1], levels_imaged_seen[2],
                 levels_imaged_seen[3], collisions_expected[0], collisions_expected[1], collisions_expected[2], collisions_expected[3],
                 changed_seen[0] + changed_seen[1] + changed_seen[2] + changed_seen[3]);

        // A new pass after the walkers are enabled again
        repeat (200) @(posedge clk);
        for (int s = 0; s < 4; s++)
            walker_on_again(s);
        started = cycle;
        while ((expect_pass_start[0] || expect_pass_start[1] || expect_pass_start[2] || expect_pass_start[3]) && cycle - started < 2000)
            @(posedge clk);
        for (int s = 0; s < 4; s++)
            if (expect_pass_start[s])
                report_error($sformatf("shard %0d: no PASS_START after the walker was enabled again", s));
    endtask

    // Checks that every case run ends with
    task automatic finish_case();
        if (dropped_seen != expected_dropped)
            report_error($sformatf("the steering table drops %0d events, the case expects %0d", dropped_seen, expected_dropped));
        check_final_book();
        wait_final_images();
        check_counters();
        check_image_counters();
    endtask

    task automatic start_checking();
        checking = 1'b1;
        load_expected();
    endtask

    // Power on, configure, send the whole case and check it
    task automatic run_case(input string name);
        load_case(name);
        power_on(100.0);
        apply_config();
        start_checking();
        fork
            drive_case_events(0, event_total);
        join_none
        wait_for_deltas(name);
        finish_case();
    endtask

    // Runs

    task automatic run_workload();
        real slowest;
        int slowest_shard;
        watchdog_cycles = 200000;
        run_case(case_name);
        slowest = 0.0;
        slowest_shard = 0;
        for (int s = 0; s < 4; s++) begin
            real interval;
            if (interval_pairs[s] < 100) begin
                report_error($sformatf("shard %0d was saturated for only %0d event pairs", s, interval_pairs[s]));
                continue;
            end
            interval = real'(interval_sum[s]) / real'(interval_pairs[s]);
            $display("shard %0d: %0d event pairs taken while blocked, mean interval %0.3f cycles at the ingest, %0.3f between their deltas at the egress, %0d passes ended meanwhile",
                     s, interval_pairs[s], interval, real'(egress_interval_sum[s]) / real'(egress_interval_pairs[s] > 0 ? egress_interval_pairs[s] : 1),
                     loaded_passes[s]);
            if (loaded_passes[s] == 0)
                report_error($sformatf("shard %0d: no image pass ended while the shard was saturated", s));
            if (interval > slowest) begin
                slowest = interval;
                slowest_shard = s;
            end
        end
        $display("slowest shard %0d", slowest_shard);
        $display("FIGURE event_interval_cycles %0.3f", slowest);
    endtask

    task automatic run_latency();
        watchdog_cycles = 100000;
        run_case(case_name);
        if (latency_count == 0)
            report_error("no delta latency measured");
        $display("%0d deltas measured", latency_count);
        $display("FIGURE delta_latency_cycles %0d", latency_max);
        if (latency_max > 16)
            report_error($sformatf("delta latency %0d cycles exceeds the specification's 16", latency_max));
    endtask

    // Core reset alone in mid-traffic
    task automatic run_reset_core();
        logic [31:0] rdata;
        bit error;
        bit answered;
        watchdog_cycles = 100000;
        load_case(case_name);
        if (first_segment == 0 || first_segment >= event_total) begin
            report_error("the reset case has no second segment");
            finish_run();
        end
        power_on(100.0);
        apply_config();
        progress("first segment");
        drive_case_events(0, first_segment);
        repeat (6) @(posedge clk);

        // Reset one ring cycle after a read was accepted
        answered = 1'b0;
        fork
            begin
                ring_access(1'b0, REG_ID, '0, rdata, error);
                answered = 1'b1;
                if (!error)
                    report_error($sformatf("ring read lost to the core reset answered %h without an error", rdata));
                else
                    $display("ring read lost to the core reset completed with ring_rsp_error");
            end
            begin
                wait (ring_outstanding > 0);
                @(posedge ring_clk);
                #(0.21);
                progress("core reset");
                rst_n = 1'b0;
                #(RESET_NS);
                rst_n = 1'b1;
            end
        join_any

        // Ingest and gap request in the first cycle after the release
        wait (rst_n);
        driver_done = 1'b0;
        start_checking();
        gap_data = {6'h0, 10'd4, 48'd0};
        gap_valid = 1'b1;
        fork
            begin
                do
                    @(posedge clk);
                while (gap_ready !== 1'b1);
                #(drive_delay);
                gap_valid = 1'b0;
            end
            drive_events(first_segment, event_total, 1'b1);
        join
        driver_done = 1'b1;
        wait (answered);
        wait_for_deltas("second segment");
        if (gap_miss_beats != 1 || gap_missing != 4)
            report_error($sformatf("gap request after the reset: %0d miss beats for %0d beats, expected one for 4", gap_miss_beats, gap_missing));
        finish_case();
    endtask

    // Ring reset alone during ring and core traffic
    task automatic run_reset_ring();
        logic [31:0] rdata;
        bit error;
        bit accepted;
        watchdog_cycles = 200000;
        load_case(case_name);
        power_on(100.0);
        apply_config();
        start_checking();
        fork
            drive_case_events(0, event_total);
        join_none

        for (int round = 0; round < 3; round++) begin
            repeat (40) @(posedge clk);

            // Request outstanding (read, write, none) when the reset falls
            if (round < 2) begin
                ring_present(round == 1, round == 1 ? shard_address(0, REG_WALKER_ENABLE) : REG_ID, {31'd0, walker_on[0]});
                ring_wait_accept(accepted);
                @(posedge ring_clk);
            end
            #(0.43);
            progress($sformatf("ring reset %0d", round));
            ring_rst_n = 1'b0;
            #(RESET_NS);
            ring_rst_n = 1'b1;

            // Read presented in the first ring cycle after the release
            ring_req_valid = 1'b1;
            ring_req_write = 1'b0;
            ring_req_addr = REG_ID;
            ring_req_wdata = '0;
            ring_access(1'b0, REG_ID, '0, rdata, error, 1'b1);
            if (error || rdata !== ID_VALUE)
                report_error($sformatf("first read after the ring reset: data %h error %b", rdata, error));
        end
        wait_for_deltas(case_name);
        finish_case();
    endtask

    // Internal events: an add and a delete on every shard
    task automatic sweep_events(input int round);
        int first;
        first = event_total;
        for (int step = 0; step < 2; step++)
            for (int s = 0; s < 4; s++) begin
                logic [255:0] word;
                logic [63:0] stamp;
                logic [127:0] message;
                logic [7:0] level;
                logic [9:0] handle;
                logic [31:0] quantity;
                logic [63:0] order_id;
                level = 8'(10 + s + round % 7);
                handle = 10'(4 * round + s);
                quantity = 32'(100 + round);
                order_id = {32'hC0FFEE00 + 32'(round), 32'(s)};
                word = '0;
                word[3:0] = step == 0 ? 4'd1 : 4'd4;
                word[19:4] = instrument_table[s];
                word[30:21] = handle;
                word[63:32] = band_base[s] + 32'(level);
                word[95:64] = quantity;
                word[159:96] = order_id;
                event_word[event_total] = {32'd0, word};
                stamp = next_stamp + 64'(event_total - first);
                message = '0;
                message[127:124] = step == 0 ? MSG_ADD : MSG_DELETE;
                message[123:122] = 2'(s);
                message[121:115] = stamp[6:0];
                message[113:106] = level;
                message[105:96] = handle;
                message[95:64] = quantity;
                if (step == 0)
                    message[63:0] = order_id;
                add_expected(s, stamp, message);
                event_total++;
            end
        drive_case_events(first, event_total);
    endtask

    // One add or delete of the bench's own on a shard, with its expected delta
    function automatic void own_event(input int s, input bit add, input logic [9:0] handle, input logic [7:0] level,
                                      input logic [31:0] quantity, input logic [63:0] order_id);
        logic [255:0] word;
        logic [63:0] stamp;
        logic [127:0] message;
        word = '0;
        word[3:0] = add ? 4'd1 : 4'd4;
        word[19:4] = instrument_table[s];
        word[30:21] = handle;
        word[63:32] = band_base[s] + 32'(level);
        word[95:64] = quantity;
        word[159:96] = order_id;
        event_word[event_total] = {32'd0, word};
        stamp = next_stamp;
        message = '0;
        message[127:124] = add ? MSG_ADD : MSG_DELETE;
        message[123:122] = 2'(s);
        message[121:115] = stamp[6:0];
        message[113:106] = level;
        message[105:96] = handle;
        message[95:64] = quantity;
        if (add)
            message[63:0] = order_id;
        add_expected(s, stamp, message);
        event_total++;
    endfunction

    // One reset pulse of the given kind: 1 core, 2 ring, 3 both
    task automatic reset_pulse(input int kind);
        if (kind[0])
            rst_n = 1'b0;
        if (kind[1])
            ring_rst_n = 1'b0;
        #(RESET_NS);
        if (kind[0])
            rst_n = 1'b1;
        if (kind[1])
            ring_rst_n = 1'b1;
    endtask

    // Read ID in the first ring cycle after a release, then check a few events
    task automatic sweep_check(input int round);
        logic [31:0] rdata;
        bit error;
        ring_req_valid = 1'b1;
        ring_req_write = 1'b0;
        ring_req_addr = REG_ID;
        ring_req_wdata = '0;
        ring_access(1'b0, REG_ID, '0, rdata, error, 1'b1);
        if (error || rdata !== ID_VALUE)
            report_error($sformatf("sweep round %0d: ID read after the reset gives %h error %b", round, rdata, error));
        sweep_events(round);
        wait_for_deltas($sformatf("sweep round %0d", round));
    endtask

    task automatic run_reset_sweep();
        logic [31:0] rdata;
        bit error;
        bit accepted;
        int transfer;
        int round;
        watchdog_cycles = 300000;
        event_total = 0;
        delta_total = 0;
        round = 0;

        // Both resets together from the start state, then each alone
        checking = 1'b1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        sweep_check(round++);
        for (int kind = 1; kind <= 3; kind++) begin
            repeat (20) @(posedge clk);
            #(0.29);
            reset_pulse(kind);
            sweep_check(round++);
        end

        // Length of one ring transfer in ring_clk cycles
        ring_present(1'b0, REG_ID, '0);
        ring_wait_accept(accepted);
        transfer = 0;
        do begin
            @(posedge ring_clk);
            transfer++;
        end while (ring_rsp_valid !== 1'b1 && transfer < 400);
        $display("one ring read takes %0d ring_clk cycles from acceptance to response", transfer);

        // Each reset kind at each cycle of a transfer
        for (int kind = 1; kind <= 3; kind++)
            for (int offset = 0; offset <= transfer; offset++) begin
                int responses;
                bit write;
                write = offset % 2 == 1;
                ring_present(write, write ? shard_address(offset % 4, REG_WALKER_ENABLE) : REG_ID, 32'd1);
                ring_wait_accept(accepted);
                responses = ring_responses;
                repeat (offset) @(posedge ring_clk);
                #(0.43);
                reset_pulse(kind);
                if (kind == 1) begin
                    // The request must complete, with an error unless it had already returned
                    int waited;
                    waited = 0;
                    while (ring_responses == responses && waited < 400) begin
                        @(posedge ring_clk);
                        waited++;
                    end
                    if (ring_responses == responses)
                        report_error($sformatf("sweep offset %0d: request lost to the core reset never completed", offset));
                end
                repeat (2) @(posedge clk);
                sweep_check(round++);
            end
        finish_case_sweep();
    endtask

    task automatic finish_case_sweep();
        check_final_book_empty();
        wait_final_images();
        check_counters();
        check_image_counters();
    endtask

    task automatic check_final_book_empty();
        for (int s = 0; s < 4; s++)
            for (int key = 0; key < 512; key++)
                if (live_queue[s][key].size() != 0)
                    report_error($sformatf("shard %0d %s not empty after the sweep", s, side_level(key)));
    endtask

    task automatic run_gap();
        longint number;
        watchdog_cycles = 200000;
        load_case(case_name);
        power_on(100.0);
        apply_config();
        start_checking();

        // Nothing is held yet
        gap_request(0, 4);
        fork
            drive_case_events(0, event_total);
        join_none
        while (beat_number < 600 && cycle < 50000)
            @(posedge clk);
        if (driver_done)
            report_error($sformatf("the case ended before %0d beats were published", beat_number));
        progress("gap requests");

        // A count of 0 under load still pauses the numbered beats
        gap_request(-3, 0, 1'b1);

        // Whole window under load; the next beat number at acceptance can run up to three beats ahead
        for (int attempt = 0; attempt < 8 && gap_loaded_windows < 3; attempt++)
            gap_request(longint'(attempt % 4) - GAP_WINDOW, GAP_WINDOW, 1'b1);
        if (gap_loaded_windows < 2)
            report_error($sformatf("%0d gap requests replayed the whole window under full load, expected at least 2",
                                   gap_loaded_windows));

        // Below the window, partly below, in the future, too long, empty
        gap_request(-700, 100, 1'b1);
        gap_request(-600, 300, 1'b1, 1'b1);
        gap_request(50, 20, 1'b1);
        gap_request(-300, 1023, 1'b1);
        gap_request(-10, 0, 1'b1);
        gap_request(-5, 5, 1'b1);
        gap_request(-512, 512, 1'b1);
        wait_for_deltas(case_name);
        finish_case();
        $display("gap: %0d requests, %0d full windows, %0d of them under load, %0d beats reported missing", gap_accepted, gap_full_windows,
                 gap_loaded_windows, gap_missing);
        $display("gap setup: at most %0d numbered beats in the first four transfers, %0d requests of count 0 judged",
                 setup_numbered_max, setup_empty_checks);
        if (setup_empty_checks < 2)
            report_error($sformatf("%0d gap requests of count 0 were judged for their setup cycles, expected 2", setup_empty_checks));
    endtask

    // Disable one walker and check that its image stream stops at a level boundary
    task automatic walker_off(input int s);
        longint started;
        ring_write(shard_address(s, REG_WALKER_ENABLE), 32'hFFFF_FFFE);
        started = cycle;
        do
            @(posedge clk);
        while (cycle - image_last_cycle[s] < 300 && cycle - started < 20000);
        if (image_in_level[s])
            report_error($sformatf("shard %0d: image stream stopped inside a level image", s));
        image_forbidden[s] = 1'b1;
    endtask

    task automatic walker_on_again(input int s);
        image_forbidden[s] = 1'b0;
        expect_pass_start[s] = 1'b1;
        ring_write(shard_address(s, REG_WALKER_ENABLE), 32'h0000_0003);
    endtask

    // Restart a walker with a lone delta beside the new pass. The shard's last beat is a delta beat and
    // its new PASS_START is about to stand, yet no other event waits, so the delta must not be held.
    task automatic walker_restarts(input int s);
        int handle;
        int level;
        int restarts_before;
        handle = -1;
        for (int h = 1023; h >= 0 && handle < 0; h--)
            if (live_level_of[s][h] < 0)
                handle = h;
        level = -1;
        for (int key = 255; key >= 0 && level < 0; key--)
            if (live_queue[s][key].size() == 0)
                level = key;
        restarts_before = alone_after_delta;
        for (int delay = 16; delay < 64; delay++) begin
            int first;
            walker_off(s);
            first = event_total;
            own_event(s, 1'b1, 10'(handle), 8'(level), 32'(500 + delay), 64'h0BAD_CAFE_0000_0000 + 64'(delay));
            drive_events(first, event_total);
            while (outstanding_deltas() > 0)
                @(posedge clk);
            first = event_total;
            own_event(s, 1'b0, 10'(handle), 8'(level), 32'(500 + delay), 64'd0);
            fork
                walker_on_again(s);
                begin
                    repeat (delay) @(posedge clk);
                    drive_events(first, event_total);
                end
            join
            while (outstanding_deltas() > 0)
                @(posedge clk);
            repeat (40) @(posedge clk);
        end
        $display("walker restarts: %0d lone deltas judged after a delta beat", alone_after_delta - restarts_before);
    endtask

    task automatic run_ring();
        watchdog_cycles = 200000;
        load_case(case_name);
        power_on(100.0);

        // Reset values
        ring_expect(REG_ID, ID_VALUE, "ID");
        ring_expect(REG_STAMP_LO, 32'd1, "STAMP_LO");
        ring_expect(REG_STAMP_HI, 32'd0, "STAMP_HI");
        ring_expect(REG_DROPPED, 32'd0, "DROPPED");
        ring_expect(REG_GAP_REQUESTS, 32'd0, "GAP_REQUESTS");
        ring_expect(REG_REPLAY_MISSES, 32'd0, "REPLAY_MISSES");
        for (int s = 0; s < 4; s++) begin
            ring_expect(REG_INSTRUMENT + 16'(s), 32'(s), $sformatf("INSTRUMENT%0d", s));
            ring_expect(shard_address(s, REG_BAND_BASE), 32'd0, $sformatf("BAND_BASE of shard %0d", s));
            ring_expect(shard_address(s, REG_WALKER_ENABLE), 32'd1, $sformatf("WALKER_ENABLE of shard %0d", s));
            ring_expect(shard_address(s, REG_EVENTS_APPLIED), 32'd0, $sformatf("EVENTS_APPLIED of shard %0d", s));
            ring_expect(shard_address(s, REG_EVENTS_REJECTED), 32'd0, $sformatf("EVENTS_REJECTED of shard %0d", s));
        end
        progress("reset values read");

        // Errors: read-only, undefined registers and absent nodes
        ring_expect_error(1'b1, REG_ID);
        ring_expect_error(1'b1, REG_STAMP_LO);
        ring_expect_error(1'b1, REG_BEATS);
        ring_expect_error(1'b0, 16'h0008);
        ring_expect_error(1'b1, 16'h0020);
        ring_expect_error(1'b0, 16'h0FFF);
        ring_expect_error(1'b1, shard_address(2, REG_EVENTS_APPLIED));
        ring_expect_error(1'b1, shard_address(3, REG_COLLISIONS));
        ring_expect_error(1'b0, shard_address(1, 12'h007));
        ring_expect_error(1'b0, 16'h5000);
        ring_expect_error(1'b1, 16'hF001);
        ring_expect(REG_ID, ID_VALUE, "ID after a refused write");
        ring_expect(shard_address(2, REG_EVENTS_APPLIED), 32'd0, "EVENTS_APPLIED of shard 2 after a refused write");
        progress("error responses checked");

        // Write and read back, unused bits read 0
        ring_write(REG_INSTRUMENT + 16'd2, 32'hABCD_1234);
        ring_expect(REG_INSTRUMENT + 16'd2, 32'h0000_1234, "INSTRUMENT2");
        ring_write(shard_address(1, REG_BAND_BASE), 32'h8765_4321);
        ring_expect(shard_address(1, REG_BAND_BASE), 32'h8765_4321, "BAND_BASE of shard 1");
        ring_write(shard_address(3, REG_WALKER_ENABLE), 32'hFFFF_FFFF);
        ring_expect(shard_address(3, REG_WALKER_ENABLE), 32'd1, "WALKER_ENABLE of shard 3");
        ring_write(REG_INSTRUMENT + 16'd2, 32'd2);
        ring_write(shard_address(1, REG_BAND_BASE), 32'd0);

        // Case traffic with the walkers switched off and on
        apply_config();
        for (int s = 0; s < 4; s++)
            ring_expect(shard_address(s, REG_BAND_BASE), band_base[s], $sformatf("BAND_BASE of shard %0d", s));
        for (int s = 0; s < 4; s++)
            ring_expect(REG_INSTRUMENT + 16'(s), 32'(instrument_table[s]), $sformatf("INSTRUMENT%0d", s));
        start_checking();
        fork
            drive_case_events(0, event_total);
        join_none
        repeat (100) @(posedge clk);
        walker_off(2);
        ring_expect(shard_address(2, REG_WALKER_ENABLE), 32'd0, "WALKER_ENABLE of shard 2");
        repeat (1500) @(posedge clk);
        walker_on_again(2);
        wait_for_deltas(case_name);
        walker_restarts(2);
        finish_case();
        ring_expect(REG_ID, ID_VALUE, "ID");
    endtask

    task automatic run_backpressure();
        watchdog_cycles = 200000;
        fork
            forever begin
                clk_step();
                egress_ready = ($urandom % 100) < 55;
            end
        join_none
        load_case(case_name);
        power_on(100.0);
        apply_config();
        start_checking();
        fork
            drive_case_events(0, event_total);
        join_none

        // Whole window and a short range while the port stalls
        while (beat_number < 560 && !driver_done)
            @(posedge clk);
        progress("gap requests");
        gap_request(-GAP_WINDOW, GAP_WINDOW, 1'b1);
        gap_request(-6, 9, 1'b1);
        if (gap_full_windows == 0)
            report_error("no gap request replayed the whole window under backpressure");
        wait_for_deltas(case_name);
        finish_case();
    endtask

    task automatic run_errors();
        bit [6:0] reasons;
        watchdog_cycles = 100000;
        ingest_junk = 1'b1;
        load_case(case_name);
        reasons = '0;
        for (int i = 0; i < delta_total; i++)
            if (delta_word[i][127:124] == MSG_REJECT && delta_word[i][95:92] <= 6)
                reasons[delta_word[i][95:92]] = 1'b1;
        for (int reason = 1; reason <= 6; reason++)
            if (!reasons[reason])
                report_error($sformatf("the errors case has no reject of reason %0d", reason));
        if (expected_dropped == 0)
            report_error("the errors case drops no event");
        power_on(100.0);
        apply_config();
        start_checking();
        fork
            drive_case_events(0, event_total);
        join_none
        wait_for_deltas(case_name);
        finish_case();
    endtask

    task automatic run_stamps();
        watchdog_cycles = 100000;
        run_case(case_name);
        for (int s = 0; s < 4; s++) begin
            $display("shard %0d: %0d delta and %0d image stamp markers, upper stamp bits changed %0d and %0d times",
                     s, stamp_markers[s][0], stamp_markers[s][1], upper_changes[s][0], upper_changes[s][1]);
            if (upper_changes[s][0] == 0)
                report_error($sformatf("shard %0d: delta stamps never crossed a 128 boundary", s));
        end
    endtask

    task automatic run_plain(input bit deep);
        watchdog_cycles = 200000;
        run_case(case_name);
        if (deep && join_deepest < 100)
            report_error($sformatf("the late joiner compared no level deeper than %0d orders", join_deepest));
        if (deep && changed_seen[0] + changed_seen[1] + changed_seen[2] + changed_seen[3] == 0)
            report_error("no level image was changed under the walker");
    endtask

    // Every delta of the events sent so far has arrived
    task automatic wait_applied();
        longint started;
        int received;
        started = cycle;
        do begin
            @(posedge clk);
            received = expected_next[0] + expected_next[1] + expected_next[2] + expected_next[3];
        end while (received < next_stamp - 1 && cycle - started < 20000);
        if (received < next_stamp - 1)
            report_error($sformatf("%0d of %0d deltas received 20000 cycles after the last event", received, next_stamp - 1));
    endtask

    function automatic int live_orders(input int s);
        int total;
        total = 0;
        for (int key = 0; key < 512; key++)
            total += live_queue[s][key].size();
        return total;
    endfunction

    // A refilled level that the walker reads between a delete and an add must be imaged by the next pass
    task automatic run_dirty_race();
        int judged;
        int skips;
        int imaged;
        watchdog_cycles = 200000;
        judged = passes_judged[1];
        skips = refill_skips[1];
        imaged = refill_imaged[1];
        run_case(case_name);
        judged = passes_judged[1] - judged;
        skips = refill_skips[1] - skips;
        imaged = refill_imaged[1] - imaged;
        $display("dirty race: %0d passes of shard 1 judged, %0d skipped a level that held orders at their start and end, the next pass imaged %0d of those levels",
                 judged, skips, imaged);
        if (skips < REFILL_SKIPS_MIN)
            report_error($sformatf("only %0d passes read the level between its delete and the next add, expected at least %0d", skips,
                                   REFILL_SKIPS_MIN));
    endtask

    // One ring write of the case between events, with the error bit that the model expects
    task automatic case_write(input logic [87:0] word);
        logic [15:0] address;
        logic [31:0] data;
        logic [31:0] rdata;
        bit expected_error;
        bit error;
        int s;
        int held;
        address = word[47:32];
        data = word[31:0];
        expected_error = word[48];
        s = int'(address[15:12]) - 1;
        held = s >= 0 && s < 4 ? live_orders(s) : 0;
        if (s >= 0 && s < 4 && address[11:0] == REG_BAND_BASE && expected_error != (held > 0))
            report_error($sformatf("writes.hex expects error %b for a BAND_BASE write to shard %0d, which holds %0d orders", expected_error, s, held));
        base_write_active = 1'b1;
        ring_access(1'b1, address, data, rdata, error);
        base_write_active = 1'b0;
        if (error !== expected_error)
            report_error($sformatf("ring write %0d to %h while shard %0d holds %0d orders: error %b, expected %b", data, address, s, held, error,
                                   expected_error));
        if (!expected_error)
            note_write(address, data);
        $display("ring write %0d to %h with %0d orders resting: %s", data, address, held, error ? "refused" : "taken");
        if (s >= 0 && s < 4 && address[11:0] == REG_BAND_BASE)
            ring_expect(address, band_base[s], $sformatf("BAND_BASE of shard %0d", s));
    endtask

    // BAND_BASE writes on an empty book that meet an add. Either may go first, but an add that goes first
    // with the old base makes the write fail, or its order would rest on a level of another price.
    task automatic band_base_race(input int s);
        int event_first;
        int write_first;
        event_first = 0;
        write_first = 0;
        // The write passes each ring node four cycles after the one before
        for (int delay = 4 * s; delay < 4 * s + RACE_DELAYS; delay++) begin
            logic [31:0] old_base;
            logic [31:0] new_base;
            logic [31:0] rdata;
            logic [7:0] new_level;
            logic [7:0] level;
            logic [63:0] stamp;
            int first;
            int index;
            bit error;
            bit took_new;
            old_base = band_base[s];
            new_base = old_base ^ 32'd4;
            new_level = 8'(old_base + 32'd20 - new_base);

            // Add at level 20 of the old base, or at the new base's level of the same price
            first = event_total;
            stamp = next_stamp;
            own_event(s, 1'b1, 10'(delay), 8'd20, 32'(100 + delay), 64'hBA5E_0000_0000_0000 + 64'(delay));
            index = delta_total - 1;
            delta_alternative[index] = delta_word[index][127:0];
            delta_alternative[index][113:106] = new_level;
            delta_has_alternative[index] = 1'b1;
            delta_took_alternative[index] = 1'b0;
            race_index[s] = index;
            race_base[s] = new_base;

            // Start at a ring_clk edge, so that the add's delay alone moves it against the write
            @(posedge ring_clk);
            fork
                begin
                    base_write_active = 1'b1;
                    ring_access(1'b1, shard_address(s, REG_BAND_BASE), new_base, rdata, error);
                    base_write_active = 1'b0;
                end
                begin
                    repeat (delay) @(posedge clk);
                    drive_events(first, event_total);
                end
            join
            wait_applied();
            race_index[s] = -1;
            took_new = delta_took_alternative[index];
            if (trace)
                $display("band base race shard %0d delay %0d: write %s, add on level %0d", s, delay, error ? "refused" : "taken", took_new ? new_level : 8'd20);

            // Judge the order of the two
            if (!error && !took_new) begin
                report_error($sformatf("shard %0d: BAND_BASE write of %0d taken after the add of stamp %0d joined level 20 at the old base %0d",
                                       s, new_base, stamp, old_base));
                base_history[s].push_back('{first_stamp: stamp + 1, base: new_base});
            end
            if (error && took_new)
                report_error($sformatf("shard %0d: BAND_BASE write of %0d refused, yet the add of stamp %0d took level %0d from it",
                                       s, new_base, stamp, new_level));
            if (!error)
                band_base[s] = new_base;
            if (error)
                event_first++;
            else
                write_first++;
            ring_expect(shard_address(s, REG_BAND_BASE), band_base[s], $sformatf("BAND_BASE of shard %0d", s));

            // Delete the order from the level that it took
            level = took_new ? new_level : 8'd20;
            own_event(s, 1'b0, 10'(delay), level, 32'(100 + delay), 64'd0);
            drive_events(event_total - 1, event_total);
            wait_applied();
        end
        $display("band base race on shard %0d: %0d adds went ahead of the write, which was refused, and %0d after it, which took the new base",
                 s, event_first, write_first);
        if (event_first == 0 || write_first == 0)
            report_error("the BAND_BASE race did not see both orders of the write and the add");
    endtask

    // BAND_BASE written while orders rest and while the book is empty, then against an add in flight
    task automatic run_band_base();
        int first;
        watchdog_cycles = 200000;
        load_case(case_name);
        if (write_total == 0) begin
            report_error("the band base case has no ring writes between events");
            finish_run();
        end
        power_on(100.0);
        apply_config();
        start_checking();
        driver_done = 1'b0;
        first = 0;
        for (int w = 0; w < write_total; w++) begin
            int index;
            index = int'(write_word[w][87:56]);
            if (index > first) begin
                drive_events(first, index);
                first = index;
            end
            wait_applied();
            case_write(write_word[w]);
        end
        drive_events(first, event_total);
        driver_done = 1'b1;
        wait_for_deltas(case_name);
        if (dropped_seen != expected_dropped)
            report_error($sformatf("the steering table drops %0d events, the case expects %0d", dropped_seen, expected_dropped));
        check_final_book();

        // Empty every book, then race a write against an add on each shard
        for (int s = 0; s < 4; s++)
            for (int key = 0; key < 256; key++)
                while (live_queue[s][key].size() > 0) begin
                    own_event(s, 1'b0, live_queue[s][key][0].handle, 8'(key), live_queue[s][key][0].quantity, 64'd0);
                    drive_events(event_total - 1, event_total);
                    wait_applied();
                end
        if (live_orders(0) + live_orders(1) + live_orders(2) + live_orders(3) != 0)
            report_error("the band base case leaves ask orders, which the bench cannot delete");
        for (int s = 0; s < 4; s++)
            band_base_race(s);
        wait_final_images();
        check_counters();
        check_image_counters();
    endtask

    // Gap requests that meet the last delta of a burst on shard 1, accepted 1 to 12 cycles after its event
    task automatic run_held_delta();
        int triggers [$];
        int last_one;
        int met;
        int judged;
        bit in_round;
        watchdog_cycles = 200000;
        load_case(case_name);

        // A round begins after a gap of 1000 cycles or more; find its last event of shard 1
        in_round = 1'b0;
        last_one = -1;
        for (int i = 0; i < event_total; i++) begin
            if (event_word[i][287:256] >= 1000) begin
                if (in_round && last_one >= 0)
                    triggers.push_back(last_one);
                in_round = 1'b1;
                last_one = -1;
            end
            if (in_round && event_word[i][19:4] == 16'd1)
                last_one = i;
        end
        if (in_round && last_one >= 0)
            triggers.push_back(last_one);

        power_on(100.0);
        apply_config();
        start_checking();
        fork
            drive_case_events(0, event_total);
        join_none
        met = 0;
        judged = 0;
        foreach (triggers[k]) begin
            int stamp;
            wait (events_sent > triggers[k]);
            repeat (k % 12) @(posedge clk);
            if (k % 2 == 0)
                gap_request(-GAP_WINDOW, GAP_WINDOW, 1'b1);
            else
                gap_request(-400, 400, 1'b1);

            // Report how the round's last delta met the request
            stamp = triggers[k] + 1;
            if (stamp_event[stamp] != triggers[k] || delta_cycle[stamp - 1] == 0) begin
                report_error($sformatf("held_delta round %0d: the delta of event %0d has not left by the end of the answer", k, triggers[k]));
                continue;
            end
            if (delta_cycle[stamp - 1] > gap_accept_cycle)
                met++;
            if (hold_judged[triggers[k]])
                judged++;
            $display("held_delta round %0d: gap request accepted %0d cycles after the last event of shard 1, whose delta left %0d cycles after its event%0s",
                     k, gap_accept_cycle - event_accept_cycle[triggers[k]], delta_cycle[stamp - 1] - event_accept_cycle[triggers[k]],
                     hold_judged[triggers[k]] ? "" : " (not judged)");
        end
        wait_for_deltas(case_name);
        finish_case();
        $display("held_delta: %0d rounds, %0d last deltas left after their gap request was accepted, %0d of them judged; %0d deltas judged in all, least slack %0d cycles",
                 triggers.size(), met, judged, held_checks, held_slack_min);
        if (met < 12 || judged < 12)
            report_error($sformatf("held_delta: only %0d rounds met a gap request with their last delta, %0d judged, expected 12", met, judged));
    endtask

    // Restart the late joiner of shard 3 while it sits out the other shards' trading
    task automatic run_quiet_stamp();
        int restarts [$];
        int quiet;
        bit seen;
        watchdog_cycles = 200000;
        load_case(case_name);

        // Ten events into each stretch of 50 or more events without shard 3
        quiet = 0;
        seen = 1'b0;
        for (int i = 0; i < event_total; i++) begin
            int length;
            if (event_word[i][19:4] == 16'd3) begin
                seen = 1'b1;
                quiet = 0;
                continue;
            end
            quiet++;
            if (!seen || quiet != 10)
                continue;
            length = 9;
            while (i - 9 + length < event_total && event_word[i - 9 + length][19:4] != 16'd3)
                length++;
            if (length >= 50)
                restarts.push_back(i);
        end

        power_on(100.0);
        apply_config();
        start_checking();
        fork
            drive_case_events(0, event_total);
        join_none
        foreach (restarts[k]) begin
            wait (events_sent > restarts[k]);
            joiner_restart(3);
        end
        wait_for_deltas(case_name);
        finish_case();
        $display("quiet_stamp: %0d of %0d restarted joiners rebuilt the book of shard 3 while it was quiet", restarts_done, restarts.size());
        if (restarts.size() < 2 || restarts_done != restarts.size())
            report_error($sformatf("quiet_stamp: %0d of %0d restarted joiners rebuilt the book", restarts_done, restarts.size()));
    endtask

    task automatic run_stamp_placement();
        watchdog_cycles = 200000;
        run_case(case_name);
        $display("STAMP placement: %0d delta and %0d image STAMP beats directly behind a lone-message beat, %0d of the delta ones in a backed-up queue",
                 placement_seen[0], placement_seen[1], placement_backed);
        if (placement_backed == 0 || placement_seen[1] == 0)
            report_error("stamp_placement: the case put no STAMP behind a lone-message beat of a backed-up delta queue, or none in the image stream");
    endtask

    // REPLAY_ENABLE access

    task automatic replay_write(input logic [31:0] data);
        logic [31:0] rdata;
        bit error;
        ring_access(1'b1, REG_REPLAY_ENABLE, data, rdata, error);
        assert (error === 1'b0 && rdata === 32'd0)
        else replay_fail($sformatf("write of %h answered with data %h and ring_rsp_error %b", data, rdata, error));
    endtask

    task automatic replay_expect(input bit value, input string when);
        logic [31:0] rdata;
        bit error;
        ring_access(1'b0, REG_REPLAY_ENABLE, '0, rdata, error);
        assert (error === 1'b0 && rdata === {31'd0, value})
        else replay_fail($sformatf("read %s gives %h with ring_rsp_error %b, expected %0d", when, rdata, error, value));
    endtask

    // A counter read while a request waits
    task automatic replay_counter(input logic [15:0] address, input longint value, input string name);
        logic [31:0] rdata;
        bit error;
        ring_access(1'b0, address, '0, rdata, error);
        assert (error === 1'b0 && rdata === 32'(value))
        else replay_fail($sformatf("%s reads %0d with ring_rsp_error %b while a request waits, expected %0d", name, rdata, error, value));
    endtask

    // An access that must be refused
    task automatic replay_refused(input bit write, input logic [15:0] address, input logic [31:0] data);
        logic [31:0] rdata;
        bit error;
        ring_access(write, address, data, rdata, error);
        assert (error === 1'b1)
        else replay_fail($sformatf("%s of %h answered without ring_rsp_error", write ? "write" : "read", address));
    endtask

    // Offer a gap request relative to the next beat number just after a clk edge; it stays until an edge takes it
    task automatic gap_offer(input longint first, input int count);
        clk_step();
        first += beat_number;
        gap_data = {6'h00, 10'(count), 48'(first < 0 ? 0 : first)};
        gap_valid = 1'b1;
        offer_open = 1'b1;
        offer_cycle = cycle;
        offer_taken_cycle = -1;
    endtask

    // Wait until the offer is taken and its answer has gone out
    task automatic gap_wait_answer(input string what);
        longint started;
        started = cycle;
        while ((offer_open || gap_pending) && cycle - started < 20000)
            clk_step();
        assert (!offer_open && !gap_pending)
        else replay_fail($sformatf("%s: request %s", what, offer_open ? "never taken" : "not answered in full"));
    endtask

    // After a write of 1, a request that was waiting on the port is taken by the first clk edge after the response
    task automatic replay_taken_by_response(input string what);
        assert (!offer_open && offer_taken_cycle >= 0 && offer_taken_cycle <= replay_settled_cycle)
        else replay_fail($sformatf("%s: request offered at cycle %0d %s, the write of 1 was answered by cycle %0d", what, offer_cycle,
                                   offer_open ? "still waits" : $sformatf("taken at cycle %0d", offer_taken_cycle), replay_settled_cycle));
    endtask

    // Hold a request while the bit is 0, then set the bit
    task automatic replay_held_then_set(input int hold, input string what, input bit counters = 1'b1);
        if (!offer_open)
            gap_offer(-8, 8);
        repeat (hold)
            clk_step();
        if (counters) begin
            replay_counter(REG_GAP_REQUESTS, gap_accepted, "GAP_REQUESTS");
            replay_counter(REG_REPLAY_MISSES, gap_missing, "REPLAY_MISSES");
        end
        assert (offer_open)
        else replay_fail($sformatf("%s: request taken at cycle %0d while the bit was 0", what, offer_taken_cycle));
        replay_write(32'd1);
        replay_taken_by_response(what);
        gap_wait_answer(what);
    endtask

    // One ring write of the replay case, with the error bit of writes.hex
    task automatic replay_case_write(input logic [87:0] word);
        logic [15:0] address;
        logic [31:0] data;
        logic [31:0] rdata;
        bit error;
        address = word[47:32];
        data = word[31:0];
        ring_access(1'b1, address, data, rdata, error);
        assert (error === word[48])
        else replay_fail($sformatf("case write of %h to %h: ring_rsp_error %b, writes.hex expects %b", data, address, error, word[48]));
        $display("replay case: write of %h to %h %s at event %0d, REPLAY_ENABLE %0d", data, address, error ? "refused" : "taken",
                 events_sent, replay_enabled);
        if (address == REG_REPLAY_ENABLE && data[0] && offer_open)
            replay_taken_by_response("case write of 1");
        if (address == REG_REPLAY_ENABLE && !data[0] && !offer_open)
            gap_offer(-GAP_WINDOW, GAP_WINDOW);
        replay_expect(replay_enabled, $sformatf("after the case write to %h", address));
    endtask

    // Register behaviour before any traffic
    task automatic replay_register_checks();
        logic [31:0] values [6] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'hFFFF_FFFE, 32'h8000_0001, 32'h0000_0002, 32'h0000_0003};
        logic [15:0] refused [5] = '{16'h0000, 16'h0006, 16'h0017, 16'h0107, 16'h1007};
        replay_expect(1'b1, "at reset");
        replay_expect(1'b1, "after a read");
        foreach (values[i]) begin
            replay_write(values[i]);
            replay_expect(values[i][0], $sformatf("after a write of %h", values[i]));
        end

        // Neighbours are still refused, and writes elsewhere leave the bit
        for (int bit_value = 0; bit_value < 2; bit_value++) begin
            replay_write(32'(1 - bit_value));
            for (logic [15:0] address = 16'h0008; address <= 16'h000F; address++) begin
                replay_refused(1'b0, address, '0);
                replay_refused(1'b1, address, 32'(bit_value));
            end
            foreach (refused[i])
                replay_refused(1'b1, refused[i], 32'(bit_value));
            ring_write(REG_INSTRUMENT + 16'(bit_value), 32'(bit_value));
            replay_expect(1'(1 - bit_value), $sformatf("after writes of %0d to other registers", bit_value));
        end
        replay_write(32'd1);
        ring_expect(REG_GAP_REQUESTS, 32'd0, "GAP_REQUESTS");
        ring_expect(REG_REPLAY_MISSES, 32'd0, "REPLAY_MISSES");
        $display("replay register: reset value, bit 0 alone written, 0x008 to 0x00F and other registers refused");
    endtask

    // Write 0 at several points of an answer; every beat of it goes out and no request is taken after it
    task automatic replay_answer_rounds();
        longint firsts [3] = '{-GAP_WINDOW, -700, -GAP_WINDOW};
        int counts [3] = '{GAP_WINDOW, 600, GAP_WINDOW};
        int delays [3] = '{20, 150, 280};
        foreach (delays[round]) begin
            int answered;
            gap_offer(firsts[round], counts[round]);
            while (offer_open)
                clk_step();
            answered = replay_beats;
            repeat (delays[round])
                clk_step();
            replay_write(32'd0);
            assert (replay_settled_busy)
            else replay_fail($sformatf("answer round %0d: the answer ended before the write's response", round));
            $display("replay answer round %0d: write of 0 answered %0d cycles after the acceptance, %0d beats of the answer out when the write returned",
                     round, replay_settled_cycle - gap_accept_cycle, replay_beats - answered);
            gap_wait_answer($sformatf("answer round %0d", round));
            gap_offer(-8, 8);
            replay_held_then_set(REPLAY_HOLD_CYCLES, $sformatf("answer round %0d", round));
        end
    endtask

    // Offer a request after each count of clk edges from a write of 0's acceptance at the ring port to just
    // past its response. The clocks keep their phase from round to round, so the write takes effect at the same
    // edge each time, and the last request taken meets that edge or the one before it.
    task automatic replay_race();
        int span;
        int taken;
        int held;
        int last_taken;
        int first_held;
        replay_write(32'd1);
        span = int'(replay_settled_cycle - replay_write_cycle) + 3;
        taken = 0;
        held = 0;
        last_taken = -1;
        first_held = -1;
        for (int edges = 1; edges <= span; edges++) begin
            fork
                replay_write(32'd0);
                begin
                    wait (replay_write_open);
                    repeat (edges - 1)
                        clk_step();
                    gap_offer(-4, 4);
                end
            join
            if (!offer_open) begin
                assert (offer_taken_cycle < replay_settled_cycle)
                else replay_fail($sformatf("race after %0d edges: request taken at cycle %0d, after the response of the write of 0 (cycle %0d)",
                                           edges, offer_taken_cycle, replay_settled_cycle));
                taken++;
                last_taken = edges;
                gap_wait_answer($sformatf("race after %0d edges", edges));
                gap_offer(-4, 4);
            end else begin
                held++;
                if (first_held < 0)
                    first_held = edges;
            end
            replay_held_then_set(20, $sformatf("race after %0d edges", edges), 1'b0);
        end
        $display("replay race: requests offered after 1 to %0d clk edges from the acceptance of a write of 0, answered %0d edges after it; %0d taken (the last after %0d edges), %0d waited for the bit (the first after %0d edges)",
                 span, span - 3, taken, last_taken, held, first_held);
        assert (taken > 0 && held > 0)
        else replay_fail("the race never saw both outcomes");
    endtask

    // REPLAY_ENABLE cleared and set between events, during answers and against offered requests
    task automatic run_replay_enable();
        int first;
        watchdog_cycles = 300000;
        load_case(case_name);
        if (write_total == 0) begin
            report_error("the replay_enable case has no ring writes between events");
            finish_run();
        end
        power_on(100.0);
        replay_register_checks();
        apply_config();
        start_checking();

        // Case traffic with the case's writes; a request waits while the bit is 0
        driver_done = 1'b0;
        first = 0;
        for (int w = 0; w < write_total; w++) begin
            int index;
            index = int'(write_word[w][87:56]);
            if (index > first) begin
                drive_events(first, index);
                first = index;
            end
            wait_applied();
            replay_case_write(write_word[w]);
        end
        drive_events(first, event_total);
        driver_done = 1'b1;
        wait_for_deltas(case_name);
        gap_wait_answer("case traffic");
        progress("replay case done");

        replay_answer_rounds();
        replay_race();
        finish_case();
        replay_expect(1'b1, "at the end");
    endtask

    // Core and ring resets while the bit is 0
    task automatic run_replay_reset();
        longint release_cycle;
        watchdog_cycles = 100000;
        event_total = 0;
        delta_total = 0;
        power_on(100.0);
        checking = 1'b1;

        // A core reset sets the bit, and the request that waits through it is taken once gap_ready rises
        for (int kind = 1; kind <= 3; kind += 2) begin
            replay_write(32'd0);
            gap_offer(-8, 8);
            repeat (300)
                clk_step();
            #(0.29);
            progress(kind == 1 ? "core reset" : "core and ring reset");
            reset_pulse(kind);
            @(posedge clk);
            release_cycle = cycle;
            gap_wait_answer("after the core reset");
            assert (offer_taken_cycle - release_cycle <= 4)
            else replay_fail($sformatf("request waiting through the core reset taken %0d cycles after the release", offer_taken_cycle - release_cycle));
            $display("replay reset: the request that waited through the reset was taken at clk edge %0d after the release",
                     offer_taken_cycle - release_cycle + 1);
            replay_expect(1'b1, "after the core reset");
            gap_offer(-4, 4);
            gap_wait_answer("second request after the core reset");
        end

        // A ring reset leaves the bit, whichever value it holds
        for (int value = 1; value >= 0; value--) begin
            replay_write(32'(value));
            if (value == 0)
                gap_offer(-8, 8);
            repeat (200)
                clk_step();
            #(0.43);
            progress($sformatf("ring reset with the bit %0d", value));
            reset_pulse(2);
            replay_expect(1'(value), "after the ring reset");
        end
        replay_held_then_set(REPLAY_HOLD_CYCLES, "after the ring reset");
        $display("replay reset: core resets set the bit, a ring reset leaves it");

        // Events after the resets
        sweep_events(0);
        wait_for_deltas("replay reset");
        finish_case_sweep();
    endtask

    // One test from power-on, with its case
    task automatic run_test(input string name, input bit single);
        case (name)
            "reset_core": case_name = "reset";
            "reset_ring": case_name = "gap";
            default: case_name = name;
        endcase
        if (single)
            void'($value$plusargs("case=%s", case_name));
        watchdog_start = cycle;
        $display("run %s: case %s, clk %0.3f ns, ring_clk %0.3f ns, seed %0d", name, case_name, clk_period, ring_period, seed);
        case (name)
            "workload": run_workload();
            "latency": run_latency();
            "reset_core": run_reset_core();
            "reset_ring": run_reset_ring();
            "reset_sweep": run_reset_sweep();
            "gap": run_gap();
            "ring": run_ring();
            "same_level": run_plain(1'b0);
            "busy_level": run_plain(1'b1);
            "backpressure": run_backpressure();
            "errors": run_errors();
            "stamps": run_stamps();
            "held_delta": run_held_delta();
            "quiet_stamp": run_quiet_stamp();
            "stamp_placement": run_stamp_placement();
            "dirty_race": run_dirty_race();
            "band_base": run_band_base();
            "replay_enable", "replay_reset": begin
                replay_run = name == "replay_enable" ? 1 : 2;
                wait (replay_run == 0);
            end
            default: report_error($sformatf("unknown test %s", name));
        endcase
    endtask

    // Clear what one test of a list leaves behind before the next one powers on
    function automatic void next_test();
        init_state();
        checking = 1'b0;
        driver_done = 1'b0;
        ingest_junk = 1'b0;
        events_sent = 0;
        for (int i = 0; i < MAX_DELTAS; i++)
            delta_cycle[i] = 0;
    endfunction

    // Main

    initial begin
        string tests [$];
        int start;
        init_state();
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        void'($value$plusargs("period_ns=%f", clk_period));
        void'($value$plusargs("ring_period_ns=%f", ring_period));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cases=%s", case_root));
        trace = $test$plusargs("trace");
        void'($urandom(seed));
        drive_delay = clk_period * 0.2;
        ring_drive_delay = ring_period * 0.2;

        // A run may name several tests, separated by commas, each from its own power-on
        start = 0;
        for (int i = 0; i <= test_name.len(); i++)
            if (i == test_name.len() || test_name[i] == ",") begin
                tests.push_back(test_name.substr(start, i - 1));
                start = i + 1;
            end

        fork
            forever #(clk_period / 2.0) clk = ~clk;
            begin
                #(ring_phase);
                forever #(ring_period / 2.0) ring_clk = ~ring_clk;
            end
        join_none

        foreach (tests[i]) begin
            if (i > 0)
                next_test();
            run_test(tests[i], tests.size() == 1);
        end
        finish_run();
    end

endmodule
