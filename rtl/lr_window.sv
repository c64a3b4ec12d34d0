// Column-step window

module lr_window (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_mode,

    input  logic         pass_valid,
    output logic         pass_ready,
    input  logic         pass_group,
    input  logic [6:0]   pass_nout,
    input  logic [12:0]  pass_col_base,
    input  logic         pass_bit10,
    input  logic [3:0]   pass_tag,
    input  logic [1:0]   pass_filter_0,
    input  logic [23:0]  pass_vtap_0,
    input  logic [23:0]  pass_htap_0,
    input  logic [3:0]   pass_sgr_set_0,
    input  logic [7:0]   pass_w0_0,
    input  logic [7:0]   pass_w1_0,
    input  logic [1:0]   pass_filter_1,
    input  logic [23:0]  pass_vtap_1,
    input  logic [23:0]  pass_htap_1,
    input  logic [3:0]   pass_sgr_set_1,
    input  logic [7:0]   pass_w0_1,
    input  logic [7:0]   pass_w1_1,

    input  logic         row_valid,
    output logic         row_ready,
    input  logic         row_init,
    input  logic         row_flush,
    input  logic         row_emit,
    input  logic [12:0]  row_out,
    input  logic         row_last,

    input  logic         feed_valid,
    output logic         feed_ready,
    input  logic         feed_west,
    input  logic [119:0] feed_data,

    output logic         win_idle,
    input  logic         abort,

    output logic         result_valid,
    output logic         result_group,
    output logic         result_end,
    output logic [12:0]  result_column,
    output logic [12:0]  result_row,
    output logic [3:0]   result_tag,
    output logic [9:0]   result_sample0,
    output logic [9:0]   result_sample1,
    input  logic         wb_room
);

    // Pipeline stages
    // The stage numbers follow the LATENCY of each lane module and must change with them.
    localparam int WIENER_H_LATENCY = 3;
    localparam int WIENER_V_LATENCY = 3;
    localparam int COLUMN_LATENCY = 2;
    localparam int BOX_LATENCY = 1;
    localparam int GAIN_LATENCY = 8;
    localparam int FILTER_LATENCY = 3;
    localparam int BLEND_LATENCY = 3;

    localparam int SAMPLE_STAGE = 2;
    localparam int CAPTURE_STAGE = 3;
    localparam int WIENER_STAGE = SAMPLE_STAGE + WIENER_H_LATENCY;
    localparam int WIENER_OUT_STAGE = WIENER_STAGE + WIENER_V_LATENCY;
    localparam int COLUMN_STAGE = CAPTURE_STAGE + COLUMN_LATENCY;
    localparam int BOX_STAGE = COLUMN_STAGE + BOX_LATENCY;
    localparam int GAIN_STAGE = BOX_STAGE + GAIN_LATENCY;
    localparam int VECTOR_STAGE = GAIN_STAGE + 1;
    localparam int FILTER_STAGE = VECTOR_STAGE + FILTER_LATENCY;
    localparam int OUTPUT_STAGE = FILTER_STAGE + BLEND_LATENCY;
    localparam int LAST_STAGE = OUTPUT_STAGE - 1;

    // Memory skew
    // A word is read when its source part is at the issue stage and written two steps later. Its
    // Wiener and gain parts belong to the steps that are WIENER_SKEW and GAIN_SKEW steps further on,
    // so every part of a word is read and written in the same cycles. Rows of at least GAIN_SKEW
    // steps keep the skewed parts inside one pass at a pass change.
    localparam int WIENER_SKEW = WIENER_STAGE - CAPTURE_STAGE;
    localparam int GAIN_SKEW = GAIN_STAGE - CAPTURE_STAGE;
    localparam int ROW_MIN = GAIN_SKEW;
    localparam int GATE_HOLD = OUTPUT_STAGE;

    localparam logic [1:0] FILTER_WIENER = 2'd1;
    localparam logic [1:0] FILTER_SGR = 2'd2;

    typedef struct packed {
        logic       set;
        logic       group;
        logic       west;
        logic       west_second;
        logic       body;
        logic       init;
        logic       flush;
        logic       emit;
        logic       row_odd;
        logic       last_body;
        logic       pass_end;
        logic [1:0] row_tag;
        logic [5:0] position;
        logic [5:0] column;
        logic [5:0] wiener_address;
        logic [5:0] gain_address;
    } step_t;

    typedef struct packed {
        logic [12:0] sum5;
        logic [22:0] square5;
        logic [11:0] sum3;
        logic [21:0] square3;
    } column_sums_t;

    typedef struct packed {
        logic [17:0] b1_newer;
        logic [7:0]  a1_newer;
        logic [17:0] b1_older;
        logic [7:0]  a1_older;
        logic [17:0] b0;
        logic [7:0]  a0;
    } gain_state_t;

    typedef struct packed {
        logic [2:0][8:0]  a1;
        logic [2:0][17:0] b1;
        logic [1:0][8:0]  a0;
        logic [1:0][17:0] b0;
    } gain_column_t;

    typedef struct packed {
        logic [8:0]  a0;
        logic [17:0] b0;
        logic [8:0]  a1;
        logic [17:0] b1;
    } gain_t;

    // Reset and abort
    // The step enable waits for a local copy of the reset, which keeps the reset tree off its path.
    // Every register that the enable moves gives the reset priority, so the extra cycle is harmless.
    logic flush_all;
    logic reset_hold;

    assign flush_all = rst | abort;

    always_ff @(posedge clk) begin
        reset_hold <= rst;
    end

    // Descriptor sets
    logic [1:0]            set_busy;
    logic [1:0]            set_loading;
    logic [1:0]            set_ready;
    logic                  accept_set;
    logic                  issue_set;
    logic [1:0]            set_group;
    logic [1:0][5:0]       set_pairs;
    logic [1:0][5:0]       set_body_end;
    logic [1:0][5:0]       set_last_slot;
    logic [1:0][12:0]      set_col_base;
    logic [1:0]            set_bit10;
    logic [1:0][3:0]       set_tag;
    logic [1:0][1:0][1:0]  set_filter;
    logic [1:0][1:0][23:0] set_vtap;
    logic [1:0][1:0][23:0] set_htap;
    logic [1:0][1:0]       set_use0;
    logic [1:0][1:0]       set_use1;
    logic [1:0][1:0][7:0]  set_scale0;
    logic [1:0][1:0][11:0] set_scale1;

    logic                  pass_accept;
    logic [1:0][23:0]      accept_vtap;
    logic [5:0]            accept_body_end;
    logic [5:0]            accept_slots;
    logic [1:0][1:0]       params_radius0;
    logic [1:0]            params_radius1;
    logic [1:0][7:0]       params_scale0;
    logic [1:0][11:0]      params_scale1;

    assign pass_ready = !flush_all & !set_busy[accept_set];
    assign pass_accept = pass_valid & pass_ready;

    // Size the row time
    always_comb begin
        if (pass_group) begin
            accept_body_end = pass_nout[5:0] + 6'd2;
        end else begin
            accept_body_end = 6'((pass_nout + 7'd1) >> 1) + 6'd1;
        end
        if (accept_body_end < 6'(ROW_MIN)) begin
            accept_slots = 6'(ROW_MIN);
        end else begin
            accept_slots = accept_body_end;
        end
    end

    // Look up the self-guided parameters
    lr_sgr_params u_params0 (
        .clk     (clk),
        .sgr_set (pass_sgr_set_0),
        .radius0 (params_radius0[0]),
        .scale0  (params_scale0[0]),
        .radius1 (params_radius1[0]),
        .scale1  (params_scale1[0])
    );

    lr_sgr_params u_params1 (
        .clk     (clk),
        .sgr_set (pass_sgr_set_1),
        .radius0 (params_radius0[1]),
        .scale0  (params_scale0[1]),
        .radius1 (params_radius1[1]),
        .scale1  (params_scale1[1])
    );

    // Keep the self-guided weights in the low half of the vertical taps
    // A lane reads its vertical taps only in a Wiener pass and its weights only in a self-guided pass.
    assign accept_vtap[0] = pass_filter_0 == FILTER_SGR ? {pass_vtap_0[23:16], pass_w1_0, pass_w0_0} : pass_vtap_0;
    assign accept_vtap[1] = pass_filter_1 == FILTER_SGR ? {pass_vtap_1[23:16], pass_w1_1, pass_w0_1} : pass_vtap_1;

    // Store accepted descriptors
    always_ff @(posedge clk) begin
        if (pass_accept) begin
            set_group[accept_set] <= pass_group;
            set_pairs[accept_set] <= pass_nout[6:1];
            set_body_end[accept_set] <= accept_body_end;
            set_last_slot[accept_set] <= accept_slots - 6'd1;
            set_col_base[accept_set] <= pass_col_base;
            set_bit10[accept_set] <= pass_bit10;
            set_tag[accept_set] <= pass_tag;
            set_filter[accept_set] <= {pass_filter_1, pass_filter_0};
            set_vtap[accept_set] <= accept_vtap;
            set_htap[accept_set] <= {pass_htap_1, pass_htap_0};
        end
        for (int s = 0; s < 2; s++) begin
            if (set_loading[s]) begin
                set_scale0[s] <= params_scale0;
                set_scale1[s] <= params_scale1;
                set_use0[s] <= {params_radius0[1] != 2'd0, params_radius0[0] != 2'd0};
                set_use1[s] <= params_radius1;
            end
        end
    end

    // Issue state
    logic        row_buffer_valid;
    logic        row_buffer_init;
    logic        row_buffer_flush;
    logic        row_buffer_emit;
    logic [12:0] row_buffer_out;
    logic        row_buffer_last;

    logic        in_pass;
    logic        row_open;
    logic [5:0]  slot_position;
    logic [5:0]  slot_column;
    logic        slot_west_second;
    logic        slot_body;
    logic        slot_last_body;
    logic        slot_last;
    logic        current_init;
    logic        current_flush;
    logic        current_emit;
    logic        current_last;
    logic        current_row_odd;
    logic [1:0]  current_row_tag;
    logic [3:0][12:0] row_table;

    logic [1:0]  feed_count;
    logic        feed_read;
    logic        feed_write;
    logic [1:0][119:0] feed_entry;
    logic [119:0] feed_head;

    logic        start_row;
    logic        issue;
    logic        needs_feed;
    logic        pops_feed;
    logic        hold;
    logic        advance;
    logic        step_clock_enable;
    logic [4:0]  drain_count;

    logic        issue_group;
    logic [5:0]  issue_position;
    logic [5:0]  next_position;
    logic        next_west_second;
    logic        next_body;
    logic        next_last_body;
    logic        next_last;
    logic [5:0]  next_column;
    logic [6:0]  wiener_sum;
    logic [6:0]  gain_sum;
    logic [6:0]  slots;
    step_t       issue_step;
    logic [59:0] issue_samples;

    logic  [LAST_STAGE:1] stage_valid;
    step_t [LAST_STAGE:1] stage;
    logic  [59:0]         stage_samples [1:CAPTURE_STAGE];

    assign row_ready = !flush_all & !row_buffer_valid;
    assign feed_ready = !flush_all & (feed_count != 2'd2);
    assign feed_head = feed_entry[feed_read];
    assign issue_group = set_group[issue_set];

    // Choose this cycle's slot
    always_comb begin
        start_row = !row_open & row_buffer_valid & (in_pass | set_ready[issue_set]);
        issue = row_open | start_row;
        hold = in_pass & !row_open & !row_buffer_valid;
        if (row_open) begin
            needs_feed = !current_flush & (slot_west_second | slot_body);
            pops_feed = needs_feed;
        end else begin
            needs_feed = !row_buffer_flush;
            pops_feed = !row_buffer_flush & !issue_group;
        end
        if (issue) begin
            advance = !reset_hold & !abort & wb_room & (!needs_feed | (feed_count != 2'd0));
        end else begin
            advance = !reset_hold & !abort & wb_room & !hold & (drain_count != 5'd0);
        end
    end

    assign step_clock_enable = advance | flush_all;

    // Decode the next slot of the row
    always_comb begin
        issue_position = start_row ? 6'd0 : slot_position;
        next_position = issue_position + 6'd1;
        next_west_second = issue_group & (next_position == 6'd1);
        next_body = (next_position >= (issue_group ? 6'd2 : 6'd1)) & (next_position < set_body_end[issue_set]);
        next_last_body = next_position == set_body_end[issue_set] - 6'd1;
        next_last = next_position == set_last_slot[issue_set];
        if (start_row) begin
            next_column = 6'd0;
        end else if (slot_body) begin
            next_column = slot_column + 6'd1;
        end else begin
            next_column = slot_column;
        end
    end

    // Wrap the skewed addresses
    always_comb begin
        slots = {1'b0, set_last_slot[issue_set]} + 7'd1;
        wiener_sum = {1'b0, issue_position} + 7'(WIENER_SKEW);
        gain_sum = {1'b0, issue_position} + 7'(GAIN_SKEW);
        if (wiener_sum >= slots) begin
            wiener_sum = wiener_sum - slots;
        end
        if (gain_sum >= slots) begin
            gain_sum = gain_sum - slots;
        end
    end

    // Form the issued step
    // An init row always holds an even virtual row (row 0, or the upper deblocked row above a stripe),
    // so the output row parity follows from the row count and row_out is used on emitted rows only.
    always_comb begin
        issue_step.set = issue_set;
        issue_step.group = issue_group;
        issue_step.west = start_row;
        issue_step.west_second = row_open & slot_west_second;
        issue_step.body = row_open & slot_body;
        issue_step.init = start_row ? row_buffer_init : current_init;
        issue_step.flush = start_row ? row_buffer_flush : current_flush;
        issue_step.emit = start_row ? row_buffer_emit : current_emit;
        issue_step.row_odd = start_row ? (row_buffer_init | !current_row_odd) : current_row_odd;
        issue_step.last_body = row_open & slot_body & slot_last_body;
        issue_step.pass_end = row_open & slot_last & current_last;
        issue_step.row_tag = start_row ? current_row_tag + 2'd1 : current_row_tag;
        issue_step.position = issue_position;
        issue_step.column = slot_column;
        issue_step.wiener_address = wiener_sum[5:0];
        issue_step.gain_address = gain_sum[5:0];
    end

    // Pick the new samples
    // Luma beats carry the odd window column (even band column) in the upper half, which lane 0 takes.
    always_comb begin
        issue_samples = feed_head[59:0];
        if (row_open & slot_west_second) begin
            issue_samples = feed_head[119:60];
        end else if (row_open & !issue_group) begin
            issue_samples[9:0] = feed_head[19:10];
            issue_samples[19:10] = feed_head[9:0];
        end
    end

    // Accept row commands
    always_ff @(posedge clk) begin
        if (flush_all) begin
            row_buffer_valid <= 1'b0;
        end else if (row_valid & row_ready) begin
            row_buffer_valid <= 1'b1;
        end else if (advance & start_row) begin
            row_buffer_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (row_valid & row_ready) begin
            row_buffer_init <= row_init;
            row_buffer_flush <= row_flush;
            row_buffer_emit <= row_emit;
            row_buffer_out <= row_out;
            row_buffer_last <= row_last;
        end
    end

    // Buffer the row feed
    assign feed_write = feed_valid & feed_ready;

    always_ff @(posedge clk) begin
        if (flush_all) begin
            feed_count <= 2'd0;
            feed_read <= 1'b0;
        end else begin
            feed_count <= feed_count + {1'b0, feed_write} - {1'b0, advance & issue & pops_feed};
            if (advance & issue & pops_feed) begin
                feed_read <= !feed_read;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (feed_write) begin
            feed_entry[feed_read ^ feed_count[0]] <= feed_data;
        end
    end

    // Track descriptor sets
    always_ff @(posedge clk) begin
        if (flush_all) begin
            set_busy <= 2'b00;
            set_loading <= 2'b00;
            set_ready <= 2'b00;
            accept_set <= 1'b0;
        end else begin
            set_loading <= 2'b00;
            if (pass_accept) begin
                set_busy[accept_set] <= 1'b1;
                set_loading[accept_set] <= 1'b1;
                accept_set <= !accept_set;
            end
            for (int s = 0; s < 2; s++) begin
                if (set_loading[s]) begin
                    set_ready[s] <= 1'b1;
                end
            end
            if (advance & start_row & !in_pass) begin
                set_ready[issue_set] <= 1'b0;
            end
            if (advance & stage_valid[LAST_STAGE] & stage[LAST_STAGE].pass_end) begin
                set_busy[stage[LAST_STAGE].set] <= 1'b0;
            end
        end
    end

    // Step through rows and passes
    always_ff @(posedge clk) begin
        if (flush_all) begin
            in_pass <= 1'b0;
            row_open <= 1'b0;
            issue_set <= 1'b0;
            current_row_tag <= 2'd0;
        end else if (advance & issue) begin
            if (start_row) begin
                in_pass <= 1'b1;
                row_open <= 1'b1;
                current_row_tag <= current_row_tag + 2'd1;
            end else if (slot_last) begin
                row_open <= 1'b0;
                if (current_last) begin
                    in_pass <= 1'b0;
                    issue_set <= !issue_set;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance & issue) begin
            slot_position <= next_position;
            slot_column <= next_column;
            slot_west_second <= next_west_second;
            slot_body <= next_body;
            slot_last_body <= next_last_body;
            slot_last <= next_last;
        end
        if (advance & start_row) begin
            current_init <= row_buffer_init;
            current_flush <= row_buffer_flush;
            current_emit <= row_buffer_emit;
            current_last <= row_buffer_last;
            current_row_odd <= issue_step.row_odd;
            row_table[current_row_tag + 2'd1] <= row_buffer_out;
        end
    end

    // Keep the pipeline clocked until it drains
    always_ff @(posedge clk) begin
        if (flush_all) begin
            drain_count <= 5'd0;
        end else if (advance & issue) begin
            drain_count <= 5'(GATE_HOLD);
        end else if (advance & (drain_count != 5'd0)) begin
            drain_count <= drain_count - 5'd1;
        end
    end

    assign win_idle = (set_busy == 2'b00);

    // Gate the step clock
    logic step_clk;

    lr_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step_clock_enable),
        .test_enable (test_mode),
        .gated_clk   (step_clk)
    );

    // Advance the stage registers
    always_ff @(posedge step_clk) begin
        if (flush_all) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[LAST_STAGE-1:1], issue};
        end
    end

    always_ff @(posedge step_clk) begin
        stage[1] <= issue_step;
        for (int n = 2; n <= LAST_STAGE; n++) begin
            stage[n] <= stage[n-1];
        end
        stage_samples[1] <= issue_samples;
        for (int n = 2; n <= CAPTURE_STAGE; n++) begin
            stage_samples[n] <= stage_samples[n-1];
        end
    end

    // Count steps in flight for each lane datapath
    logic [1:0][4:0] wiener_count;
    logic [1:0][4:0] sgr_count;
    logic [4:0]      west_count;
    logic [1:0]      issue_wiener;
    logic [1:0]      issue_sgr;
    logic            issue_west_sgr;
    logic [1:0]      issue_filter;

    always_comb begin
        issue_filter = set_filter[issue_set][row_open & slot_west_second];
        issue_west_sgr = (start_row | (row_open & slot_west_second)) & (issue_filter == FILTER_SGR);
        for (int k = 0; k < 2; k++) begin
            issue_wiener[k] = issue & (set_filter[issue_set][k] == FILTER_WIENER);
            issue_sgr[k] = issue & ((set_filter[issue_set][k] == FILTER_SGR) | issue_west_sgr);
        end
    end

    always_ff @(posedge clk) begin
        if (flush_all) begin
            wiener_count <= '0;
            sgr_count <= '0;
            west_count <= '0;
        end else if (advance) begin
            for (int k = 0; k < 2; k++) begin
                if (issue_wiener[k]) begin
                    wiener_count[k] <= 5'(GATE_HOLD);
                end else if (wiener_count[k] != 5'd0) begin
                    wiener_count[k] <= wiener_count[k] - 5'd1;
                end
                if (issue_sgr[k]) begin
                    sgr_count[k] <= 5'(GATE_HOLD);
                end else if (sgr_count[k] != 5'd0) begin
                    sgr_count[k] <= sgr_count[k] - 5'd1;
                end
            end
            if (issue & issue_west_sgr) begin
                west_count <= 5'(GATE_HOLD);
            end else if (west_count != 5'd0) begin
                west_count <= west_count - 5'd1;
            end
        end
    end

    // Gate the lane datapaths
    logic [1:0] wiener_clk;
    logic [1:0] sgr_clk;
    logic       west_clk;

    for (genvar k = 0; k < 2; k++) begin : lane_gate
        lr_clock_gate u_wiener_gate (
            .clk         (clk),
            .enable      (advance & (wiener_count[k] != 5'd0)),
            .test_enable (test_mode),
            .gated_clk   (wiener_clk[k])
        );

        lr_clock_gate u_sgr_gate (
            .clk         (clk),
            .enable      (advance & (sgr_count[k] != 5'd0)),
            .test_enable (test_mode),
            .gated_clk   (sgr_clk[k])
        );
    end

    lr_clock_gate u_west_gate (
        .clk         (clk),
        .enable      (advance & (west_count != 5'd0)),
        .test_enable (test_mode),
        .gated_clk   (west_clk)
    );

    // Window memories
    logic [1:0]        read_enable;
    logic [1:0][6:0]   read_address;
    logic [1:0][127:0] read_data;
    logic [1:0]        write_enable;
    logic [1:0][6:0]   write_address;
    logic [1:0][127:0] write_data;
    logic [1:0]        read_done;
    logic              first_read;
    logic [1:0]        wiener_tail;
    logic [1:0]        gain_tail;

    // Read for the issued step, or for the last row of a finished pass
    // The last row's skewed parts are read while the next pass runs its init row, which reads nothing.
    always_comb begin
        first_read = stage_valid[1] & !stage[1].init;
        for (int k = 0; k < 2; k++) begin
            wiener_tail[k] = stage_valid[WIENER_STAGE-2] & !stage[WIENER_STAGE-2].init
                           & (set_filter[stage[WIENER_STAGE-2].set][k] == FILTER_WIENER);
            gain_tail[k] = stage_valid[GAIN_STAGE-2] & !stage[GAIN_STAGE-2].init
                         & (set_filter[stage[GAIN_STAGE-2].set][k] == FILTER_SGR);
            read_enable[k] = advance & (first_read | wiener_tail[k] | gain_tail[k]);
            if (first_read) begin
                read_address[k] = {1'b0, stage[1].position};
            end else if (wiener_tail[k]) begin
                read_address[k] = {1'b0, stage[WIENER_STAGE-2].wiener_address};
            end else begin
                read_address[k] = {1'b0, stage[GAIN_STAGE-2].gain_address};
            end
            write_enable[k] = advance & stage_valid[CAPTURE_STAGE];
            write_address[k] = {1'b0, stage[CAPTURE_STAGE].position};
        end
    end

    lr_sram_tp u_window0 (
        .clk           (clk),
        .read_enable   (read_enable[0]),
        .read_address  (read_address[0]),
        .read_data     (read_data[0][63:0]),
        .write_enable  (write_enable[0]),
        .write_address (write_address[0]),
        .write_data    (write_data[0][63:0])
    );

    lr_sram_tp u_window1 (
        .clk           (clk),
        .read_enable   (read_enable[0]),
        .read_address  (read_address[0]),
        .read_data     (read_data[0][127:64]),
        .write_enable  (write_enable[0]),
        .write_address (write_address[0]),
        .write_data    (write_data[0][127:64])
    );

    lr_sram_tp u_window2 (
        .clk           (clk),
        .read_enable   (read_enable[1]),
        .read_address  (read_address[1]),
        .read_data     (read_data[1][63:0]),
        .write_enable  (write_enable[1]),
        .write_address (write_address[1]),
        .write_data    (write_data[1][63:0])
    );

    lr_sram_tp u_window3 (
        .clk           (clk),
        .read_enable   (read_enable[1]),
        .read_address  (read_address[1]),
        .read_data     (read_data[1][127:64]),
        .write_enable  (write_enable[1]),
        .write_address (write_address[1]),
        .write_data    (write_data[1][127:64])
    );

    // Capture read data in the cycle after the read
    // The data belongs to the step that moves into the capture stage. When that cycle is frozen, the
    // data is parked, because the macro output is valid for one cycle only.
    logic              parked_clk;
    logic [1:0][127:0] parked;
    logic [1:0][127:0] capture;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_done <= 2'b00;
        end else begin
            read_done <= read_enable;
        end
    end

    lr_clock_gate u_parked_gate (
        .clk         (clk),
        .enable      ((read_done != 2'b00) & !advance),
        .test_enable (test_mode),
        .gated_clk   (parked_clk)
    );

    always_ff @(posedge parked_clk) begin
        parked <= read_data;
    end

    always_ff @(posedge step_clk) begin
        for (int k = 0; k < 2; k++) begin
            capture[k] <= read_done[k] ? read_data[k] : parked[k];
        end
    end

    // Expand a stored gain column and fresh gains into one filter column
    function automatic gain_column_t gain_column(input gain_state_t stored, input gain_t gain);
        gain_column_t column;
        column.a1[0] = {stored.a1_older == 8'd0, stored.a1_older};
        column.a1[1] = {stored.a1_newer == 8'd0, stored.a1_newer};
        column.a1[2] = gain.a1;
        column.b1[0] = stored.b1_older;
        column.b1[1] = stored.b1_newer;
        column.b1[2] = gain.b1;
        column.a0[0] = {stored.a0 == 8'd0, stored.a0};
        column.a0[1] = gain.a0;
        column.b0[0] = stored.b0;
        column.b0[1] = gain.b0;
        return column;
    endfunction

    // Shift a stored gain column by one row
    // A stored A of 256 keeps only its low eight bits, which are zero, and no other A is zero.
    // Pass 0 keeps the newest odd gain row, the one computed while an even output row is filtered.
    function automatic gain_state_t gain_shift(input gain_state_t stored, input gain_t gain, input logic row_odd);
        gain_state_t next;
        next.a1_older = stored.a1_newer;
        next.b1_older = stored.b1_newer;
        next.a1_newer = gain.a1[7:0];
        next.b1_newer = gain.b1;
        next.a0 = row_odd ? stored.a0 : gain.a0[7:0];
        next.b0 = row_odd ? stored.b0 : gain.b0;
        return next;
    endfunction

    // Source rows of the western columns
    logic [1:0][5:0][3:0][9:0] west_source;
    logic [5:0][4:0][9:0]      west_column_input;
    logic [5:0][3:0][9:0]      west_source_next;
    logic [5:0][9:0]           west_centre;
    logic                      source_plane;

    assign source_plane = stage[CAPTURE_STAGE].west_second;

    // Form the western column inputs
    always_comb begin
        for (int c = 0; c < 6; c++) begin
            logic [3:0][9:0] stored;
            logic [9:0]      fresh;
            stored = west_source[source_plane][c];
            fresh = stage_samples[CAPTURE_STAGE][10*c +: 10];
            if (stage[CAPTURE_STAGE].init) begin
                west_column_input[c] = {5{fresh}};
                west_source_next[c] = {4{fresh}};
                west_centre[c] = fresh;
            end else if (stage[CAPTURE_STAGE].flush) begin
                west_column_input[c] = {stored[3], stored};
                west_source_next[c] = {stored[3], stored[3:1]};
                west_centre[c] = stored[1];
            end else begin
                west_column_input[c] = {fresh, stored};
                west_source_next[c] = {fresh, stored[3:1]};
                west_centre[c] = stored[1];
            end
        end
    end

    always_ff @(posedge step_clk) begin
        if (stage_valid[CAPTURE_STAGE] & (stage[CAPTURE_STAGE].west | stage[CAPTURE_STAGE].west_second)) begin
            west_source[source_plane] <= west_source_next;
        end
    end

    // Sum the four western columns that no lane takes
    wire [5:0][69:0] column_output;

    for (genvar c = 0; c < 4; c++) begin : west_column
        lr_sgr_column u_column (
            .clk     (west_clk),
            .samples (west_column_input[c]),
            .sum5    (column_output[c][69:57]),
            .square5 (column_output[c][56:34]),
            .sum3    (column_output[c][33:22]),
            .square3 (column_output[c][21:0])
        );
    end

    // Western gain rows
    wire [1:0][53:0]       gain_output;
    logic [1:0][1:0][77:0] west_gain;
    logic                  gain_plane;

    assign gain_plane = stage[GAIN_STAGE].west_second;

    always_ff @(posedge step_clk) begin
        if (stage_valid[GAIN_STAGE] & (stage[GAIN_STAGE].west | stage[GAIN_STAGE].west_second)) begin
            west_gain[gain_plane][0] <= gain_shift(west_gain[gain_plane][0], gain_output[1], stage[GAIN_STAGE].row_odd);
            west_gain[gain_plane][1] <= gain_shift(west_gain[gain_plane][1], gain_output[0], stage[GAIN_STAGE].row_odd);
        end
    end

    // Histories shared by the lanes
    wire [1:0][5:0][9:0]   sample_history;
    wire [1:0][3:0][69:0]  column_history;
    wire [1:0][134:0]      last_column;
    wire [1:0][134:0]      new_column;
    logic [1:0][9:0]       restored;

    // Delay the bit depth to the clip stage of both blends
    logic       blend_set;
    logic [1:0] blend_bit10;

    assign blend_set = stage[FILTER_STAGE].set;

    always_ff @(posedge step_clk) begin
        blend_bit10 <= {blend_bit10[0], set_bit10[blend_set]};
    end

    for (genvar lane = 0; lane < 2; lane++) begin : lane_path
        logic first_lane;

        assign first_lane = (lane == 0) ? 1'b1 : 1'b0;

        // Shift the sample history
        logic [5:0][9:0] history;
        logic [6:0][9:0] window;
        logic [9:0]      new_sample;

        assign new_sample = stage_samples[1][10*lane +: 10];

        always_ff @(posedge wiener_clk[lane]) begin
            if (stage_valid[1] & stage[1].body) begin
                history <= {new_sample, history[5:1]};
            end else if (stage_valid[1] & stage[1].west & !stage[1].group) begin
                for (int j = 0; j < 3; j++) begin
                    history[3+j] <= stage_samples[1][10*(2*j+1-lane) +: 10];
                end
            end else if (stage_valid[1] & (first_lane ? stage[1].west : stage[1].west_second)) begin
                history <= stage_samples[1];
            end
        end

        assign sample_history[lane] = history;

        // Load the horizontal window
        // In luma lane 0 holds the even band columns and lane 1 the odd ones.
        always_ff @(posedge wiener_clk[lane]) begin
            if (stage[1].group) begin
                window <= {new_sample, history};
            end else if (lane == 0) begin
                window <= {stage_samples[1][19:10], sample_history[0][5], sample_history[1][5], sample_history[0][4],
                           sample_history[1][4], sample_history[0][3], sample_history[1][3]};
            end else begin
                window <= {stage_samples[1][9:0], stage_samples[1][19:10], sample_history[0][5], sample_history[1][5],
                           sample_history[0][4], sample_history[1][4], sample_history[0][3]};
            end
        end

        // Filter rows
        logic signed [15:0] intermediate;

        lr_wiener_h u_wiener_h (
            .clk          (wiener_clk[lane]),
            .samples      (window),
            .taps         (set_htap[stage[SAMPLE_STAGE].set][lane]),
            .bit10        (set_bit10[stage[SAMPLE_STAGE].set]),
            .intermediate (intermediate)
        );

        // Update the intermediate rows
        logic [5:0][15:0] stored_rows;
        logic [6:0][15:0] vertical_input;
        logic [5:0][15:0] wiener_next;

        assign stored_rows = capture[lane][95:0];

        always_comb begin
            if (stage[WIENER_STAGE].init) begin
                vertical_input = {7{intermediate}};
                wiener_next = {6{intermediate}};
            end else if (stage[WIENER_STAGE].flush) begin
                vertical_input = {stored_rows[5], stored_rows};
                wiener_next = {stored_rows[5], stored_rows[5:1]};
            end else begin
                vertical_input = {intermediate, stored_rows};
                wiener_next = {intermediate, stored_rows[5:1]};
            end
        end

        // Filter columns
        logic [9:0] wiener_sample;

        lr_wiener_v u_wiener_v (
            .clk           (wiener_clk[lane]),
            .intermediates (vertical_input),
            .taps          (set_vtap[stage[WIENER_STAGE].set][lane]),
            .bit10         (set_bit10[stage[WIENER_STAGE].set]),
            .sample        (wiener_sample)
        );

        // Update the source rows of the entering column
        logic [3:0][9:0] stored_source;
        logic [9:0]      fresh;
        logic [4:0][9:0] column_input;
        logic [3:0][9:0] source_next;
        logic [9:0]      centre;

        assign stored_source = capture[lane][39:0];
        assign fresh = stage_samples[CAPTURE_STAGE][10*lane +: 10];

        always_comb begin
            if (stage[CAPTURE_STAGE].init) begin
                column_input = {5{fresh}};
                source_next = {4{fresh}};
                centre = fresh;
            end else if (stage[CAPTURE_STAGE].flush) begin
                column_input = {stored_source[3], stored_source};
                source_next = {stored_source[3], stored_source[3:1]};
                centre = stored_source[1];
            end else begin
                column_input = {fresh, stored_source};
                source_next = {fresh, stored_source[3:1]};
                centre = stored_source[1];
            end
        end

        // Sum the entering column
        // In the western steps lane 0 takes window column 5 and lane 1 window column 4.
        lr_sgr_column u_column (
            .clk     (sgr_clk[lane]),
            .samples (stage[CAPTURE_STAGE].body ? column_input : west_column_input[5-lane]),
            .sum5    (column_output[5-lane][69:57]),
            .square5 (column_output[5-lane][56:34]),
            .sum3    (column_output[5-lane][33:22]),
            .square3 (column_output[5-lane][21:0])
        );

        // Keep the CDEF samples of the next output columns
        logic [2:0][9:0] centre_history;
        logic [9:0]      centre_select;

        always_ff @(posedge step_clk) begin
            if (stage_valid[CAPTURE_STAGE] & stage[CAPTURE_STAGE].body) begin
                centre_history <= {centre_history[1:0], centre};
            end else if (stage_valid[CAPTURE_STAGE] & stage[CAPTURE_STAGE].west & !stage[CAPTURE_STAGE].group) begin
                centre_history[0] <= west_centre[5-lane];
                centre_history[1] <= west_centre[3];
            end else if (stage_valid[CAPTURE_STAGE] & (first_lane ? stage[CAPTURE_STAGE].west : stage[CAPTURE_STAGE].west_second)) begin
                centre_history <= {west_centre[3], west_centre[4], west_centre[5]};
            end
        end

        always_comb begin
            if (stage[CAPTURE_STAGE].group) begin
                centre_select = centre_history[2];
            end else if (lane == 0) begin
                centre_select = centre_history[1];
            end else begin
                centre_select = centre_history[0];
            end
        end

        // Delay the CDEF sample to the filters and the blend
        logic [9:0] centre_delay [CAPTURE_STAGE+1:FILTER_STAGE];

        always_ff @(posedge step_clk) begin
            centre_delay[CAPTURE_STAGE+1] <= centre_select;
            for (int n = CAPTURE_STAGE + 2; n <= FILTER_STAGE; n++) begin
                centre_delay[n] <= centre_delay[n-1];
            end
        end

        // Shift the column history
        logic [3:0][69:0] sums;
        logic             sums_west;

        assign sums_west = stage[COLUMN_STAGE].west & (!stage[COLUMN_STAGE].group | first_lane)
                         | stage[COLUMN_STAGE].west_second & !first_lane;

        always_ff @(posedge sgr_clk[lane]) begin
            if (stage_valid[COLUMN_STAGE] & stage[COLUMN_STAGE].body) begin
                sums <= {sums[2:0], column_output[5-lane]};
            end else if (stage_valid[COLUMN_STAGE] & sums_west) begin
                if (stage[COLUMN_STAGE].group) begin
                    sums <= {column_output[2], column_output[3], column_output[4], column_output[5]};
                end else begin
                    sums[0] <= column_output[5-lane];
                    sums[1] <= column_output[3-lane];
                end
            end
        end

        assign column_history[lane] = sums;

        // Select the box columns
        column_sums_t [4:0] box_columns;

        always_comb begin
            if (stage[COLUMN_STAGE].west | stage[COLUMN_STAGE].west_second) begin
                for (int j = 0; j < 5; j++) begin
                    box_columns[j] = column_output[j+1-lane];
                end
            end else if (stage[COLUMN_STAGE].group) begin
                box_columns = {column_output[5-lane], sums[0], sums[1], sums[2], sums[3]};
            end else if (lane == 0) begin
                box_columns = {column_output[5], column_output[4], column_history[0][0], column_history[1][0],
                               column_history[0][1]};
            end else begin
                box_columns = {column_output[4], column_history[0][0], column_history[1][0], column_history[0][1],
                               column_history[1][1]};
            end
        end

        // Sum the boxes
        logic [4:0][12:0] box_sum5;
        logic [4:0][22:0] box_square5;
        logic [2:0][11:0] box_sum3;
        logic [2:0][21:0] box_square3;
        logic [14:0]      b25;
        logic [24:0]      a25;
        logic [13:0]      b9;
        logic [23:0]      a9;

        always_comb begin
            for (int j = 0; j < 5; j++) begin
                box_sum5[j] = box_columns[j].sum5;
                box_square5[j] = box_columns[j].square5;
            end
            for (int j = 0; j < 3; j++) begin
                box_sum3[j] = box_columns[j+1].sum3;
                box_square3[j] = box_columns[j+1].square3;
            end
        end

        lr_sgr_box u_box (
            .clk            (sgr_clk[lane]),
            .column_sum5    (box_sum5),
            .column_square5 (box_square5),
            .column_sum3    (box_sum3),
            .column_square3 (box_square3),
            .b25            (b25),
            .a25            (a25),
            .b9             (b9),
            .a9             (a9)
        );

        // Take the scales of the plane in the box stage
        // Both lanes compute the western gains of one chroma plane in its own pre-step.
        logic        scale_lane;
        logic [7:0]  scale0;
        logic [11:0] scale1;

        always_comb begin
            if (stage[BOX_STAGE].group & stage[BOX_STAGE].west) begin
                scale_lane = 1'b0;
            end else if (stage[BOX_STAGE].group & stage[BOX_STAGE].west_second) begin
                scale_lane = 1'b1;
            end else begin
                scale_lane = !first_lane;
            end
            scale0 = set_scale0[stage[BOX_STAGE].set][scale_lane];
            scale1 = set_scale1[stage[BOX_STAGE].set][scale_lane];
        end

        // Compute the gains
        gain_t gain;

        lr_sgr_gain #(.RADIUS(2)) u_gain0 (
            .clk    (sgr_clk[lane]),
            .box_a  (a25),
            .box_b  (b25),
            .scale  (scale0),
            .bit10  (set_bit10[stage[BOX_STAGE].set]),
            .gain_a (gain.a0),
            .gain_b (gain.b0)
        );

        lr_sgr_gain #(.RADIUS(1)) u_gain1 (
            .clk    (sgr_clk[lane]),
            .box_a  (a9),
            .box_b  (b9),
            .scale  (scale1),
            .bit10  (set_bit10[stage[BOX_STAGE].set]),
            .gain_a (gain.a1),
            .gain_b (gain.b1)
        );

        assign gain_output[lane] = gain;

        // Assemble the word written back
        gain_state_t gain_next;

        assign gain_next = gain_shift(capture[lane][117:40], gain, stage[GAIN_STAGE].row_odd);

        always_comb begin
            if (set_filter[stage[CAPTURE_STAGE].set][lane] == FILTER_WIENER) begin
                write_data[lane] = {32'd0, wiener_next};
            end else begin
                write_data[lane] = {10'd0, gain_next, source_next};
            end
        end

        // Shift the 3 x 3 gain columns
        // The columns are selected on their way into the registers so that the filters read registers.
        // In luma lane 0 takes columns 2t-1 to 2t+1 and lane 1 columns 2t to 2t+2.
        gain_column_t [2:0] columns;
        gain_column_t       body_column;
        gain_column_t       west_column0;
        gain_column_t       west_column1;

        assign body_column = gain_column(capture[lane][117:40], gain);
        assign west_column0 = gain_column(west_gain[gain_plane][0], gain_output[1]);
        assign west_column1 = gain_column(west_gain[gain_plane][1], gain_output[0]);

        always_ff @(posedge sgr_clk[lane]) begin
            if (stage_valid[GAIN_STAGE] & stage[GAIN_STAGE].body) begin
                if (stage[GAIN_STAGE].group) begin
                    columns <= {body_column, columns[2:1]};
                end else if (first_lane) begin
                    columns <= {new_column[1], last_column[1], columns[2]};
                end else begin
                    columns <= {new_column[0], new_column[1], columns[2]};
                end
            end else if (stage_valid[GAIN_STAGE] & stage[GAIN_STAGE].west & !stage[GAIN_STAGE].group) begin
                columns[2] <= first_lane ? west_column0 : west_column1;
            end else if (stage_valid[GAIN_STAGE] & (first_lane ? stage[GAIN_STAGE].west : stage[GAIN_STAGE].west_second)) begin
                columns[2] <= west_column1;
                columns[1] <= west_column0;
            end
        end

        assign last_column[lane] = columns[2];
        assign new_column[lane] = body_column;

        // Spread the columns over the filter inputs
        logic [2:0][2:0][8:0]  gain_a0;
        logic [2:0][2:0][17:0] gain_b0;
        logic [2:0][2:0][8:0]  gain_a1;
        logic [2:0][2:0][17:0] gain_b1;

        always_comb begin
            for (int c = 0; c < 3; c++) begin
                for (int r = 0; r < 3; r++) begin
                    gain_a1[r][c] = columns[c].a1[r];
                    gain_b1[r][c] = columns[c].b1[r];
                end
                gain_a0[0][c] = columns[c].a0[0];
                gain_a0[1][c] = columns[c].a0[0];
                gain_a0[2][c] = columns[c].a0[1];
                gain_b0[0][c] = columns[c].b0[0];
                gain_b0[1][c] = columns[c].b0[0];
                gain_b0[2][c] = columns[c].b0[1];
            end
        end

        // Filter both passes
        logic [15:0] filtered0;
        logic [15:0] filtered1;
        logic [9:0]  filter_sample;

        always_ff @(posedge sgr_clk[lane]) begin
            filter_sample <= centre_delay[VECTOR_STAGE];
        end

        lr_sgr_filter #(.PASS(0)) u_filter0 (
            .clk      (sgr_clk[lane]),
            .gain_a   (gain_a0),
            .gain_b   (gain_b0),
            .sample   (filter_sample),
            .row_odd  (stage[VECTOR_STAGE].row_odd),
            .filtered (filtered0)
        );

        lr_sgr_filter #(.PASS(1)) u_filter1 (
            .clk      (sgr_clk[lane]),
            .gain_a   (gain_a1),
            .gain_b   (gain_b1),
            .sample   (filter_sample),
            .row_odd  (stage[VECTOR_STAGE].row_odd),
            .filtered (filtered1)
        );

        // Delay the Wiener sample to the blend
        logic [9:0] wiener_delay [WIENER_OUT_STAGE+1:FILTER_STAGE];

        always_ff @(posedge step_clk) begin
            wiener_delay[WIENER_OUT_STAGE+1] <= wiener_sample;
            for (int n = WIENER_OUT_STAGE + 2; n <= FILTER_STAGE; n++) begin
                wiener_delay[n] <= wiener_delay[n-1];
            end
        end

        // Blend
        lr_blend u_blend (
            .clk         (step_clk),
            .sample      (centre_delay[FILTER_STAGE]),
            .filtered0   (filtered0),
            .filtered1   (filtered1),
            .wiener      (wiener_delay[FILTER_STAGE]),
            .filter_type (set_filter[blend_set][lane]),
            .weight0     (set_vtap[blend_set][lane][7:0]),
            .weight1     (set_vtap[blend_set][lane][15:8]),
            .use_pass0   (set_use0[blend_set][lane]),
            .use_pass1   (set_use1[blend_set][lane]),
            .bit10       (blend_bit10[1]),
            .restored    (restored[lane])
        );
    end

    // Describe each output step
    step_t      leaving;
    logic       output_zero1;

    assign leaving = stage[LAST_STAGE];

    always_ff @(posedge clk) begin
        if (flush_all) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= advance & stage_valid[LAST_STAGE] & leaving.body & leaving.emit;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            result_group <= leaving.group;
            result_row <= row_table[leaving.row_tag];
            result_tag <= set_tag[leaving.set];
            if (leaving.group) begin
                result_column <= set_col_base[leaving.set] + {7'd0, leaving.column};
                result_end <= (leaving.column[3:0] == 4'd15) | leaving.last_body;
                output_zero1 <= 1'b0;
            end else begin
                result_column <= set_col_base[leaving.set] + {6'd0, leaving.column, 1'b0};
                result_end <= (leaving.column[2:0] == 3'd7) | leaving.last_body;
                output_zero1 <= leaving.column >= set_pairs[leaving.set];
            end
        end
    end

    assign result_sample0 = restored[0];
    assign result_sample1 = output_zero1 ? 10'd0 : restored[1];

endmodule
