// Pass order and pass geometry

module lr_pass_cursor (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        step,

  input  logic        mono,
  input  logic [7:0]  stream_stripes,
  input  logic [7:0]  last_stripe,
  input  logic [3:0]  last_segment,
  input  logic        origin_zero,
  input  logic [10:0] luma_width,
  input  logic [9:0]  chroma_width,
  input  logic [12:0] luma_origin,
  input  logic [11:0] chroma_origin,
  input  logic [13:0] luma_room,
  input  logic [12:0] chroma_room,
  input  logic [12:0] luma_bottom,
  input  logic [12:0] chroma_bottom,

  output logic        ready,
  output logic        group,
  output logic        last_pass,
  output logic        next_group,
  output logic        first_segment,
  output logic        has_top,
  output logic        has_stream,
  output logic        has_below,
  output logic        has_saved,
  output logic        has_next_segment,
  output logic        origin_three,
  output logic [6:0]  nout,
  output logic [12:0] col_base,
  output logic [6:0]  last_column,
  output logic [6:0]  count,
  output logic [6:0]  beats,
  output logic [5:0]  body_beats,
  output logic [6:0]  line_word,
  output logic [3:0]  line_rem,
  output logic [2:0]  line_words,
  output logic [6:0]  save_word,
  output logic [3:0]  save_rem,
  output logic [13:0] base_row,
  output logic [13:0] first_row,
  output logic [13:0] stripe_end,
  output logic [13:0] last_out_row,
  output logic [13:0] last_row,
  output logic [13:0] start_row,
  output logic [13:0] saved_end,
  output logic [13:0] emit_row,
  output logic [13:0] final_row
);

  // Pass position
  logic [7:0] stripe;
  logic [3:0] segment;
  logic [2:0] settle;
  logic [6:0] luma_word;
  logic [3:2] luma_rem_high;
  logic [3:0] luma_rem;
  logic [5:0] chroma_word;
  logic [3:2] chroma_rem_high;
  logic [3:0] chroma_rem;
  logic       rem_walked;

  // Share bit 1 of the remainders and drop bit 0
  // After reset both remainders are 0, and from the second segment on they cycle through 2, 6 and 10,
  // so bit 0 is always zero and bit 1 is set in both once a segment step has been taken.
  assign luma_rem = {luma_rem_high, rem_walked, 1'b0};
  assign chroma_rem = {chroma_rem_high, rem_walked, 1'b0};

  // Step through stripes, segments and groups
  // The first word of segment j > 0 is walked as k = S*j + 6: luma k grows by 64 (5 words and 4),
  // chroma by 32 (2 words and 8), so no division is needed.
  always_ff @(posedge clk) begin
    if (rst) begin
      stripe <= 8'd0;
      segment <= 4'd0;
      group <= 1'b0;
      settle <= 3'd0;
      luma_word <= 7'd0;
      luma_rem_high <= 2'd0;
      chroma_word <= 6'd0;
      chroma_rem_high <= 2'd0;
      rem_walked <= 1'b0;
    end else if (start) begin
      stripe <= 8'd0;
      segment <= 4'd0;
      group <= 1'b0;
      settle <= 3'd6;
    end else if (step) begin
      settle <= 3'd6;
      if (!group && !mono) begin
        group <= 1'b1;
      end else begin
        group <= 1'b0;
        if (segment != last_segment) begin
          segment <= segment + 4'd1;
          if (segment == 4'd0) begin
            luma_word <= 7'd5;
            luma_rem_high <= 2'd2;
            chroma_word <= 6'd3;
            chroma_rem_high <= 2'd0;
            rem_walked <= 1'b1;
          end else begin
            if (luma_rem >= 4'd8) begin
              luma_word <= luma_word + 7'd6;
              luma_rem_high <= luma_rem_high - 2'd2;
            end else begin
              luma_word <= luma_word + 7'd5;
              luma_rem_high <= luma_rem_high + 2'd1;
            end
            if (chroma_rem >= 4'd4) begin
              chroma_word <= chroma_word + 6'd3;
              chroma_rem_high <= chroma_rem_high - 2'd1;
            end else begin
              chroma_word <= chroma_word + 6'd2;
              chroma_rem_high <= chroma_rem_high + 2'd2;
            end
          end
        end else begin
          segment <= 4'd0;
          stripe <= stripe + 8'd1;
        end
      end
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  assign ready = settle == 3'd0;

  // Stage 1: segment offset, stripe base and flags
  logic [11:0] left_1;
  logic [13:0] room_1;
  logic [13:0] base_1;
  logic [12:0] bottom_1;
  logic [6:0]  word_1;
  logic [3:0]  rem_1;
  logic        group_1;

  always_ff @(posedge clk) begin
    group_1 <= group;
    left_1 <= group ? {2'b00, chroma_width} - {3'b000, segment, 5'd0} : {1'b0, luma_width} - {2'b00, segment, 6'd0};
    room_1 <= group ? {1'b0, chroma_room} - {5'd0, segment, 5'd0} : luma_room - {4'd0, segment, 6'd0};
    base_1 <= group ? {1'b0, stripe, 5'd0} : {stripe, 6'd0};
    bottom_1 <= group ? chroma_bottom : luma_bottom;
    word_1 <= segment == 4'd0 ? 7'd0 : (group ? {1'b0, chroma_word} : luma_word);
    rem_1 <= segment == 4'd0 ? 4'd0 : (group ? chroma_rem : luma_rem);
    first_segment <= segment == 4'd0;
    has_top <= stripe != 8'd0;
    has_stream <= stripe < stream_stripes;
    has_saved <= stripe < last_stripe;
    has_next_segment <= segment != last_segment;
    last_pass <= stripe == last_stripe && segment == last_segment && (group || mono);
    next_group <= !group && !mono;
    origin_three <= segment == 4'd0 && origin_zero;
    col_base <= group ? {1'b0, chroma_origin} + {4'd0, segment, 5'd0} : luma_origin + {3'd0, segment, 6'd0};
  end

  // Stage 2: output width and stripe rows
  logic [6:0]  width_2;
  logic [14:0] reach_2;
  logic [13:0] end_2;
  logic [13:0] first_2;
  logic        group_2;

  always_ff @(posedge clk) begin
    width_2 <= left_1 > (group_1 ? 12'd32 : 12'd64) ? (group_1 ? 7'd32 : 7'd64) : left_1[6:0];
    reach_2 <= {1'b0, room_1} + 15'd2;
    end_2 <= base_1 + (group_1 ? 14'd27 : 14'd55);
    first_2 <= has_top ? base_1 - (group_1 ? 14'd4 : 14'd8) : 14'd0;
    base_row <= base_1;
  end

  assign nout = width_2;
  assign stripe_end = end_2;
  assign first_row = first_2;

  // A stripe ends 27 or 55 rows after a multiple of 32, so bit 3 of its end row is the group
  assign group_2 = end_2[3];

  // Stage 3: last window column and row bounds
  logic [6:0]  column_3;
  logic        group_3;
  logic [13:0] start_3;
  logic [13:2] start_high_3;
  logic        start_low_3;

  assign start_3 = has_top ? first_2 - 14'd2 : 14'd0;

  always_ff @(posedge clk) begin
    group_3 <= group_2;
    column_3 <= {8'd0, width_2} + 15'd5 < reach_2 ? width_2 + 7'd5 : reach_2[6:0];
    last_out_row <= end_2 < {1'b0, bottom_1} ? end_2 : {1'b0, bottom_1};
    last_row <= end_2 + 14'd2 < {1'b0, bottom_1} ? end_2 + 14'd2 : {1'b0, bottom_1};
    has_below <= {1'b0, bottom_1} > end_2;
    saved_end <= end_2 + (group_2 ? 14'd4 : 14'd8) < {1'b0, bottom_1} ? end_2 + (group_2 ? 14'd4 : 14'd8) : {1'b0, bottom_1};
    start_high_3 <= start_3[13:2];
    start_low_3 <= start_3[0];
    emit_row <= first_2 + 14'd3;
  end

  assign last_column = column_3;

  // Bit 1 of the start row is the registered top-row flag, which bit 4 of the first row already holds
  assign start_row = {start_high_3, first_2[4], start_low_3};

  // Stage 4: delivered columns and beats of the body
  logic [6:0] first_column_4;
  logic [6:0] line_columns_4;
  logic       group_4;

  always_ff @(posedge clk) begin
    group_4 <= group_3;
    first_column_4 <= first_segment ? (origin_three ? 7'd3 : 7'd0) : 7'd6;
    line_columns_4 <= first_segment ? column_3 + 7'd1 : (column_3 > 7'd5 ? column_3 - 7'd5 : 7'd0);
    body_beats <= group_3 ? width_2[5:0] : 6'((width_2 + 7'd1) >> 1);
    final_row <= last_out_row + 14'd3;
  end

  assign count = column_3 >= first_column_4 ? column_3 - first_column_4 + 7'd1 : 7'd0;

  // Stage 5: beats a packet and words a line read
  logic [6:0] span_5;

  assign span_5 = {3'd0, rem_1} + line_columns_4 - 7'd1;

  always_ff @(posedge clk) begin
    beats <= group_4 ? count : (count + 7'd1) >> 1;
    if (line_columns_4 == 7'd0) begin
      line_words <= 3'd0;
    end else if (span_5 >= 7'd72) begin
      line_words <= 3'd7;
    end else if (span_5 >= 7'd60) begin
      line_words <= 3'd6;
    end else if (span_5 >= 7'd48) begin
      line_words <= 3'd5;
    end else if (span_5 >= 7'd36) begin
      line_words <= 3'd4;
    end else if (span_5 >= 7'd24) begin
      line_words <= 3'd3;
    end else if (span_5 >= 7'd12) begin
      line_words <= 3'd2;
    end else begin
      line_words <= 3'd1;
    end
    line_word <= word_1;
    line_rem <= rem_1;
    save_word <= word_1;
    save_rem <= first_segment ? first_column_4[3:0] : rem_1;
  end

endmodule
