// Pass sequencer

module lr_sequencer (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,

  input  logic         frame_start,
  input  logic [3:0]   frame_tag,
  input  logic         frame_mono,
  input  logic         frame_bit10,
  input  logic [13:0]  frame_width,
  input  logic [13:0]  frame_height,
  input  logic [12:0]  frame_x0,
  input  logic [10:0]  frame_bw,

  output logic         expect_valid,
  output logic [1:0]   expect_type,
  output logic [1:0]   expect_plane,
  output logic         expect_group,
  output logic [1:0]   expect_kind,
  output logic [12:0]  expect_row,
  output logic [6:0]   expect_beats,
  output logic         expect_saved,
  output logic         expect_unit_last,
  input  logic         header_done,
  input  logic         packet_open,

  output logic         saved_group,
  output logic [3:0]   saved_line,
  output logic [6:0]   saved_word,
  output logic [3:0]   saved_rem,
  output logic [6:0]   saved_count,
  input  logic         writer_idle,

  input  logic         unit_full,
  output logic         unit_take,
  input  logic [1:0]   unit_filter_a,
  input  logic [3:0]   unit_set_a,
  input  logic [23:0]  unit_first_a,
  input  logic [23:0]  unit_second_a,
  input  logic [1:0]   unit_filter_b,
  input  logic [3:0]   unit_set_b,
  input  logic [23:0]  unit_first_b,
  input  logic [23:0]  unit_second_b,

  output logic         pass_valid,
  input  logic         pass_ready,
  output logic         pass_group,
  output logic [6:0]   pass_nout,
  output logic [12:0]  pass_col_base,
  output logic         pass_bit10,
  output logic [3:0]   pass_tag,
  output logic [1:0]   pass_filter_0,
  output logic [23:0]  pass_vtap_0,
  output logic [23:0]  pass_htap_0,
  output logic [3:0]   pass_sgr_set_0,
  output logic [7:0]   pass_w0_0,
  output logic [7:0]   pass_w1_0,
  output logic [1:0]   pass_filter_1,
  output logic [23:0]  pass_vtap_1,
  output logic [23:0]  pass_htap_1,
  output logic [3:0]   pass_sgr_set_1,
  output logic [7:0]   pass_w0_1,
  output logic [7:0]   pass_w1_1,

  output logic         row_valid,
  input  logic         row_ready,
  output logic         row_init,
  output logic         row_flush,
  output logic         row_emit,
  output logic [12:0]  row_out,
  output logic         row_last,

  output logic         job_push,
  output logic         job_group,
  output logic         job_first_segment,
  output logic         job_top,
  output logic         job_origin_three,
  output logic [6:0]   job_last_column,
  output logic [5:0]   job_body_beats,
  output logic [3:0]   job_line_rem,
  output logic         job_save_edge,
  output logic [6:0]   job_row_index,
  output logic         job_final_row,
  output logic [2:0]   job_line_words,
  output logic [6:0]   job_line_word,
  output logic [3:0]   job_line,
  output logic         job_hold,
  output logic [1:0]   job_pass,
  input  logic         job_room,
  output logic [1:0]   stream_pass,
  input  logic         store_idle,
  output logic         front_idle
);

  // Frame constants
  logic [7:0]  stream_stripes;
  logic        extra_stripe;
  logic [7:0]  last_stripe;
  logic [3:0]  last_segment;
  logic        origin_zero;
  logic [10:0] luma_width;
  logic [9:0]  chroma_width;
  logic [12:0] luma_origin;
  logic        luma_origin_low;
  logic [11:0] chroma_origin;
  logic [13:0] luma_room;
  logic [12:0] chroma_room;
  logic [12:0] chroma_columns;
  logic [12:0] luma_bottom;
  logic        luma_bottom_low;
  logic [12:0] chroma_bottom;
  logic [1:0]  frame_setup;
  logic        cursor_start;

  always_ff @(posedge clk) begin
    stream_stripes <= 8'((frame_height + 14'd63) >> 6);
    extra_stripe <= frame_height[5:0] == 6'd0 || frame_height[5:0] > 6'd56;
    last_segment <= 4'((frame_bw - 11'd1) >> 6);
    origin_zero <= frame_x0 == 13'd0;
    luma_width <= frame_bw;
    chroma_width <= 10'((frame_bw + 11'd1) >> 1);
    luma_origin_low <= frame_x0[0];
    chroma_origin <= frame_x0[12:1];
    luma_room <= frame_width - {1'b0, frame_x0};
    chroma_columns <= 13'((frame_width + 14'd1) >> 1);
    luma_bottom_low <= !frame_height[0];
    chroma_bottom <= 13'((frame_height - 14'd1) >> 1);
    chroma_room <= chroma_columns - {1'b0, chroma_origin};
    last_stripe <= extra_stripe ? stream_stripes : stream_stripes - 8'd1;
  end

  // Form the luma origin and bottom row from their chroma halves
  assign luma_origin = {chroma_origin, luma_origin_low};
  assign luma_bottom = {chroma_bottom[11:0], luma_bottom_low};

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      frame_setup <= 2'd0;
    end else if (frame_start) begin
      frame_setup <= 2'd3;
    end else if (frame_setup != 2'd0) begin
      frame_setup <= frame_setup - 2'd1;
    end
  end

  assign cursor_start = frame_setup == 2'd1;

  // Stream cursor
  logic        stream_step;
  logic        s_ready;
  logic        s_group;
  logic        s_last_pass;
  logic        s_next_group;
  logic        s_has_stream;
  logic        s_has_below;
  logic        s_has_saved;
  logic [6:0]  s_count;
  logic [6:0]  s_beats;
  logic [6:0]  s_save_word;
  logic [3:0]  s_save_rem;
  logic [13:0] s_base_row;
  logic [13:0] s_stripe_end;
  logic [13:0] s_last_out_row;
  logic [13:0] s_last_row;
  logic [13:0] s_saved_end;

  lr_pass_cursor u_stream_cursor (
    .clk              (clk),
    .rst              (rst),
    .start            (cursor_start),
    .step             (stream_step),
    .mono             (frame_mono),
    .stream_stripes   (stream_stripes),
    .last_stripe      (last_stripe),
    .last_segment     (last_segment),
    .origin_zero      (origin_zero),
    .luma_width       (luma_width),
    .chroma_width     (chroma_width),
    .luma_origin      (luma_origin),
    .chroma_origin    (chroma_origin),
    .luma_room        (luma_room),
    .chroma_room      (chroma_room),
    .luma_bottom      (luma_bottom),
    .chroma_bottom    (chroma_bottom),
    .ready            (s_ready),
    .group            (s_group),
    .last_pass        (s_last_pass),
    .next_group       (s_next_group),
    .first_segment    (),
    .has_top          (),
    .has_stream       (s_has_stream),
    .has_below        (s_has_below),
    .has_saved        (s_has_saved),
    .has_next_segment (),
    .origin_three     (),
    .nout             (),
    .col_base         (),
    .last_column      (),
    .count            (s_count),
    .beats            (s_beats),
    .body_beats       (),
    .line_word        (),
    .line_rem         (),
    .line_words       (),
    .save_word        (s_save_word),
    .save_rem         (s_save_rem),
    .base_row         (s_base_row),
    .first_row        (),
    .stripe_end       (s_stripe_end),
    .last_out_row     (s_last_out_row),
    .last_row         (s_last_row),
    .start_row        (),
    .saved_end        (s_saved_end),
    .emit_row         (),
    .final_row        ()
  );

  // Stream walker
  // It follows the packets of the stream: a pass's stream rows, the next pass's units, then its
  // saved rows. It leaves a pass only when the saved rows are written, which the hazard rule uses.
  typedef enum logic [2:0] {
    STREAM_FRAME,
    STREAM_SETUP,
    STREAM_UNITS,
    STREAM_ROWS,
    STREAM_DRAIN
  } stream_state_t;

  stream_state_t stream_state;
  logic          stream_first;
  logic          unit_second;
  logic          unit_group;
  logic [1:0]    row_kind;
  logic [13:0]   stream_row;
  logic [3:0]    saved_index;

  assign unit_group = !stream_first && s_next_group;

  // The parser may reach the next header in the cycle of frame_start, before the walker has moved
  assign expect_valid = (stream_state == STREAM_FRAME && !frame_start) || stream_state == STREAM_UNITS
      || stream_state == STREAM_ROWS;
  assign expect_type = stream_state == STREAM_FRAME ? 2'd1 : (stream_state == STREAM_UNITS ? 2'd2 : 2'd3);
  assign expect_plane = unit_group ? (unit_second ? 2'd2 : 2'd1) : 2'd0;
  assign expect_unit_last = !unit_group || unit_second;
  assign expect_group = s_group;
  assign expect_kind = row_kind;
  assign expect_row = stream_row[12:0];
  assign expect_beats = s_beats;
  assign expect_saved = row_kind[1];

  assign saved_group = s_group;
  assign saved_line = saved_index;
  assign saved_word = s_save_word;
  assign saved_rem = s_save_rem;
  assign saved_count = s_count;

  // Choose the next expected packet
  stream_state_t next_state;
  logic          next_first;
  logic          next_second;
  logic [1:0]    next_kind;
  logic [13:0]   next_row;
  logic [3:0]    next_index;
  logic          pass_done;

  always_comb begin
    next_state = stream_state;
    next_first = stream_first;
    next_second = unit_second;
    next_kind = row_kind;
    next_row = stream_row;
    next_index = saved_index;
    stream_step = 1'b0;
    pass_done = 1'b0;

    case (stream_state)
      STREAM_FRAME: begin
        if (frame_start) begin
          next_state = STREAM_SETUP;
          next_first = 1'b1;
        end
      end

      STREAM_SETUP: begin
        if (frame_setup == 2'd0 && s_ready) begin
          next_second = 1'b0;
          if (stream_first || (!s_has_stream && !s_last_pass)) begin
            next_state = STREAM_UNITS;
          end else if (s_has_stream) begin
            next_state = STREAM_ROWS;
            next_kind = 2'd0;
            next_row = s_base_row;
          end else begin
            next_state = STREAM_DRAIN;
          end
        end
      end

      STREAM_UNITS: begin
        if (header_done) begin
          if (unit_group && !unit_second) begin
            next_second = 1'b1;
          end else if (stream_first) begin
            next_first = 1'b0;
            if (s_has_stream) begin
              next_state = STREAM_ROWS;
              next_kind = 2'd0;
              next_row = s_base_row;
            end else begin
              next_second = 1'b0;
            end
          end else if (s_has_saved) begin
            next_state = STREAM_ROWS;
            next_kind = 2'd2;
            next_row = s_stripe_end + 14'd1;
            next_index = 4'd0;
          end else begin
            next_state = STREAM_DRAIN;
          end
        end
      end

      STREAM_ROWS: begin
        if (header_done) begin
          next_row = stream_row + 14'd1;
          next_index = saved_index + 4'd1;
          case (row_kind)
            2'd0: begin
              if (stream_row == s_last_out_row) begin
                pass_done = !s_has_below;
                next_kind = 2'd1;
                next_row = s_stripe_end + 14'd1;
              end
            end
            2'd1: begin
              pass_done = stream_row == s_last_row;
            end
            2'd2: begin
              if (stream_row == s_saved_end) begin
                next_kind = 2'd3;
                next_row = s_stripe_end - 14'd1;
                next_index = s_group ? 4'd4 : 4'd8;
              end
            end
            default: begin
              if (stream_row == s_stripe_end) begin
                next_state = STREAM_DRAIN;
              end
            end
          endcase
          if (pass_done && !s_last_pass) begin
            next_state = STREAM_UNITS;
            next_second = 1'b0;
          end else if (pass_done) begin
            next_state = STREAM_DRAIN;
          end
        end
      end

      default: begin
        if (!packet_open && writer_idle) begin
          if (s_last_pass) begin
            next_state = STREAM_FRAME;
          end else begin
            next_state = STREAM_SETUP;
            stream_step = 1'b1;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      stream_state <= STREAM_FRAME;
      stream_first <= 1'b0;
      unit_second <= 1'b0;
      row_kind <= 2'd0;
      stream_row <= 14'd0;
      saved_index <= 4'd0;
      stream_pass <= 2'd0;
    end else begin
      stream_state <= next_state;
      stream_first <= next_first;
      unit_second <= next_second;
      row_kind <= next_kind;
      stream_row <= next_row;
      saved_index <= next_index;
      if (frame_start) begin
        stream_pass <= 2'd0;
      end else if (stream_step) begin
        stream_pass <= stream_pass + 2'd1;
      end
    end
  end

  // Window cursor
  logic        window_step;
  logic        w_ready;
  logic        w_group;
  logic        w_last_pass;
  logic        w_first_segment;
  logic        w_has_next_segment;
  logic        w_origin_three;
  logic [6:0]  w_nout;
  logic [12:0] w_col_base;
  logic [6:0]  w_last_column;
  logic [5:0]  w_body_beats;
  logic [6:0]  w_line_word;
  logic [3:0]  w_line_rem;
  logic [2:0]  w_line_words;
  logic [13:0] w_base_row;
  logic [13:0] w_last_row;
  logic [13:0] w_start_row;
  logic [13:0] w_emit_row;
  logic [13:0] w_final_row;

  lr_pass_cursor u_window_cursor (
    .clk              (clk),
    .rst              (rst),
    .start            (cursor_start),
    .step             (window_step),
    .mono             (frame_mono),
    .stream_stripes   (stream_stripes),
    .last_stripe      (last_stripe),
    .last_segment     (last_segment),
    .origin_zero      (origin_zero),
    .luma_width       (luma_width),
    .chroma_width     (chroma_width),
    .luma_origin      (luma_origin),
    .chroma_origin    (chroma_origin),
    .luma_room        (luma_room),
    .chroma_room      (chroma_room),
    .luma_bottom      (luma_bottom),
    .chroma_bottom    (chroma_bottom),
    .ready            (w_ready),
    .group            (w_group),
    .last_pass        (w_last_pass),
    .next_group       (),
    .first_segment    (w_first_segment),
    .has_top          (),
    .has_stream       (),
    .has_below        (),
    .has_saved        (),
    .has_next_segment (w_has_next_segment),
    .origin_three     (w_origin_three),
    .nout             (w_nout),
    .col_base         (w_col_base),
    .last_column      (w_last_column),
    .count            (),
    .beats            (),
    .body_beats       (w_body_beats),
    .line_word        (w_line_word),
    .line_rem         (w_line_rem),
    .line_words       (w_line_words),
    .save_word        (),
    .save_rem         (),
    .base_row         (w_base_row),
    .first_row        (),
    .stripe_end       (),
    .last_out_row     (),
    .last_row         (w_last_row),
    .start_row        (w_start_row),
    .saved_end        (),
    .emit_row         (w_emit_row),
    .final_row        (w_final_row)
  );

  // Window walker
  typedef enum logic [2:0] {
    WINDOW_IDLE,
    WINDOW_SETUP,
    WINDOW_UNITS,
    WINDOW_OFFER,
    WINDOW_ROWS
  } window_state_t;

  window_state_t window_state;
  logic [13:0]   virtual_row;
  logic [6:0]    row_index;
  logic [3:0]    line;
  logic          first_row;
  logic [1:0]    window_pass;
  logic          live;
  logic          top;
  logic          issue;
  logic          final_time;

  assign live = first_row || virtual_row <= w_last_row;
  assign top = virtual_row < w_base_row;
  assign final_time = virtual_row == w_final_row;
  assign issue = window_state == WINDOW_ROWS && !row_valid && (!live || job_room);
  assign window_step = issue && final_time && !w_last_pass;
  assign unit_take = window_state == WINDOW_UNITS && unit_full && !pass_valid;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      window_state <= WINDOW_IDLE;
      virtual_row <= 14'd0;
      row_index <= 7'd0;
      line <= 4'd0;
      first_row <= 1'b0;
      window_pass <= 2'd0;
    end else begin
      case (window_state)
        WINDOW_IDLE: begin
          if (frame_start) begin
            window_state <= WINDOW_SETUP;
            window_pass <= 2'd0;
          end
        end

        WINDOW_SETUP: begin
          if (frame_setup == 2'd0 && w_ready) begin
            window_state <= WINDOW_UNITS;
          end
        end

        WINDOW_UNITS: begin
          if (unit_take) begin
            window_state <= WINDOW_OFFER;
          end
        end

        WINDOW_OFFER: begin
          if (pass_ready) begin
            window_state <= WINDOW_ROWS;
            virtual_row <= w_start_row;
            row_index <= 7'd0;
            line <= w_group ? 4'd4 : 4'd8;
            first_row <= 1'b1;
          end
        end

        default: begin
          if (issue) begin
            virtual_row <= virtual_row + 14'd1;
            first_row <= 1'b0;
            if (live) begin
              row_index <= row_index + 7'd1;
            end
            if (live && top) begin
              line <= line == (w_group ? 4'd5 : 4'd9) ? 4'd0 : line + 4'd1;
            end
            if (final_time) begin
              if (w_last_pass) begin
                window_state <= WINDOW_IDLE;
              end else begin
                window_state <= WINDOW_SETUP;
              end
              window_pass <= window_pass + 2'd1;
            end
          end
        end
      endcase
    end
  end

  // Pass descriptor
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pass_valid <= 1'b0;
    end else if (unit_take) begin
      pass_valid <= 1'b1;
    end else if (pass_ready) begin
      pass_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_take) begin
      pass_group <= w_group;
      pass_nout <= w_nout;
      pass_col_base <= w_col_base;
      pass_bit10 <= frame_bit10;
      pass_tag <= frame_tag;
      pass_filter_0 <= unit_filter_a;
      pass_vtap_0 <= unit_first_a;
      pass_htap_0 <= unit_second_a;
      pass_sgr_set_0 <= unit_set_a;
      pass_filter_1 <= w_group ? unit_filter_b : unit_filter_a;
      pass_vtap_1 <= w_group ? unit_first_b : unit_first_a;
      pass_htap_1 <= w_group ? unit_second_b : unit_second_a;
      pass_sgr_set_1 <= w_group ? unit_set_b : unit_set_a;
    end
  end

  // Take the weights from the vertical taps, which hold the same first coefficient word
  assign pass_w0_0 = pass_vtap_0[7:0];
  assign pass_w1_0 = pass_vtap_0[15:8];
  assign pass_w0_1 = pass_vtap_1[7:0];
  assign pass_w1_1 = pass_vtap_1[15:8];

  // Row commands
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      row_valid <= 1'b0;
      row_init <= 1'b0;
      row_flush <= 1'b0;
      row_emit <= 1'b0;
      row_out <= 13'd0;
      row_last <= 1'b0;
    end else if (issue) begin
      row_valid <= 1'b1;
      row_init <= first_row;
      row_flush <= !live;
      row_emit <= virtual_row >= w_emit_row;
      row_out <= 13'(virtual_row - 14'd3);
      row_last <= final_time;
    end else if (row_ready) begin
      row_valid <= 1'b0;
    end
  end

  // Feed jobs
  assign job_push = issue && live;
  assign job_group = w_group;
  assign job_first_segment = w_first_segment;
  assign job_top = top;
  assign job_origin_three = w_origin_three;
  assign job_last_column = w_last_column;
  assign job_body_beats = w_body_beats;
  assign job_line_rem = w_line_rem;
  assign job_save_edge = w_has_next_segment;
  assign job_row_index = row_index;
  assign job_final_row = virtual_row == w_last_row;
  assign job_line_words = w_line_words;
  assign job_line_word = w_line_word;
  assign job_line = line;
  assign job_hold = frame_mono && last_segment == 4'd0 && first_row && top;
  assign job_pass = window_pass;

  assign front_idle = stream_state == STREAM_FRAME && window_state == WINDOW_IDLE && frame_setup == 2'd0
      && !pass_valid && !row_valid && store_idle;

endmodule
