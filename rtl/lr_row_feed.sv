// Row feed to the window

module lr_row_feed (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,

  input  logic         job_valid,
  output logic         job_load,
  output logic         job_done,
  input  logic         job_read,
  input  logic         job_group,
  input  logic         job_first_segment,
  input  logic         job_top,
  input  logic         job_origin_three,
  input  logic [6:0]   job_last_column,
  input  logic [5:0]   job_body_beats,
  input  logic [3:0]   job_line_rem,
  input  logic         job_save_edge,
  input  logic [6:0]   job_row_index,
  input  logic         job_final_row,

  input  logic [2:0]   word_count,
  input  logic [119:0] word_0,
  input  logic [119:0] word_1,
  output logic [1:0]   word_pop,

  input  logic         stream_valid,
  input  logic [31:0]  stream_data,
  output logic         stream_ready,

  output logic         edge_request,
  output logic [10:0]  edge_address,
  output logic [119:0] edge_data,
  input  logic         edge_grant,

  output logic         feed_valid,
  input  logic         feed_ready,
  output logic         feed_west,
  output logic [119:0] feed_data,

  output logic         idle
);

  // Row in progress
  logic        busy;
  logic        west_phase;
  logic        group;
  logic        first_segment;
  logic        top;
  logic        origin_three;
  logic [6:0]  last_column;
  logic [5:0]  body_beats;
  logic [6:0]  low_live;
  logic [6:0]  high_live;
  logic [2:0]  west_end;
  logic        save_edge;
  logic [6:0]  row_index;
  logic        final_row;
  logic [5:0]  beat;
  logic [3:0]  slot;
  logic [2:0]  west_column;
  logic [5:0][19:0] collect;
  logic [9:0]  held;
  logic [19:0] last;

  // Output buffer
  logic [1:0][120:0] out_entry;
  logic         out_write;
  logic         out_read;
  logic [1:0]   out_fill;
  logic         out_room;
  logic         out_push;
  logic [120:0] out_beat;
  logic [120:0] out_head;

  assign out_room = out_fill != 2'd2;

  // Stream beats
  // Two beats are held here behind a registered stream_ready, which keeps the row feed's decisions
  // out of the input stage's cycle.
  logic [1:0][19:0] stream_entry;
  logic [1:0]       stream_fill;
  logic             stream_write;
  logic             stream_read;
  logic             stream_take;
  logic             stream_use;
  logic [1:0]       stream_fill_next;
  logic             beat_valid;
  logic [9:0]       beat_low;
  logic [9:0]       beat_high;
  logic [19:0]      stream_head;

  assign stream_take = stream_valid && stream_ready;
  assign stream_fill_next = stream_fill + {1'b0, stream_take} - {1'b0, stream_use};
  assign beat_valid = stream_fill != 2'd0;
  assign stream_head = stream_entry[stream_read];
  assign beat_low = stream_head[9:0];
  assign beat_high = stream_head[19:10];

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      stream_fill <= 2'd0;
      stream_write <= 1'b0;
      stream_read <= 1'b0;
      stream_ready <= 1'b0;
    end else begin
      stream_fill <= stream_fill_next;
      stream_ready <= stream_fill_next != 2'd2;
      if (stream_take) begin
        stream_write <= !stream_write;
      end
      if (stream_use) begin
        stream_read <= !stream_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_take) begin
      stream_entry[stream_write] <= {stream_data[25:16], stream_data[9:0]};
    end
  end

  // West columns of the row
  logic [59:0]  edge_half;
  logic [19:0]  raw [6];
  logic [19:0]  west [6];
  logic         stream_final;
  logic         west_ready;
  logic         west_needs_room;
  logic         west_fire;
  logic         west_emit;
  logic [2:0]   west_high;

  assign edge_half = row_index[0] ? word_0[119:60] : word_0[59:0];
  assign west_high = west_column + 3'd1;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      if (!first_segment) begin
        raw[i] = group ? {word_0[60+10*i +: 10], word_0[10*i +: 10]} : {10'd0, edge_half[10*i +: 10]};
      end else if (top) begin
        raw[i] = group ? {word_1[10*i +: 10], word_0[10*i +: 10]} : {10'd0, word_0[10*i +: 10]};
      end else begin
        raw[i] = collect[i];
        if (group && west_column == 3'(i)) begin
          raw[i] = {beat_high, beat_low};
        end
        if (!group && west_column == 3'(i)) begin
          raw[i] = {10'd0, beat_low};
        end
        if (!group && west_high == 3'(i)) begin
          raw[i] = {10'd0, beat_high};
        end
      end
    end
  end

  // Repeat the frame's first and last columns
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      west[i] = origin_three ? raw[3] : raw[i];
    end
    west[3] = raw[3];
    west[4] = last_column >= 7'd4 ? raw[4] : raw[3];
    west[5] = last_column >= 7'd5 ? raw[5] : west[4];
  end

  always_comb begin
    if (!first_segment) begin
      west_ready = word_count != 3'd0;
    end else if (top) begin
      west_ready = word_count >= (group ? 3'd2 : 3'd1);
    end else begin
      west_ready = beat_valid;
    end
  end

  assign west_needs_room = !first_segment || top || stream_final;
  assign west_fire = busy && west_phase && west_ready && (!west_needs_room || out_room);
  assign west_emit = west_fire && west_needs_room;

  // Body beats
  logic        low_on;
  logic        high_on;
  logic [19:0] source;
  logic        body_ready;
  logic        last_beat;
  logic        body_fire;
  logic [9:0]  out_low;
  logic [9:0]  out_high;
  logic        slot_end;

  always_comb begin
    if (top && group) begin
      source = {word_1[10*slot +: 10], word_0[10*slot +: 10]};
    end else if (top) begin
      source = word_0[20*slot +: 20];
    end else if (!group && origin_three) begin
      source = {beat_low, held};
    end else begin
      source = {beat_high, beat_low};
    end
  end

  always_comb begin
    if (top) begin
      body_ready = !low_on || word_count >= (group ? 3'd2 : 3'd1);
    end else if (!group && origin_three) begin
      body_ready = !high_on || beat_valid;
    end else begin
      body_ready = !low_on || beat_valid;
    end
  end

  assign body_fire = busy && !west_phase && body_ready && out_room && (!last_beat || job_read);

  always_comb begin
    if (group) begin
      out_low = low_on ? source[9:0] : last[9:0];
      out_high = low_on ? source[19:10] : last[19:10];
    end else begin
      out_low = low_on ? source[9:0] : last[9:0];
      out_high = high_on ? source[19:10] : out_low;
    end
  end

  // Take words and stream beats
  // Words are popped by a decision of their own that leaves out the stream beats, which keeps the
  // stream side off the path into the word buffer.
  logic words_ready;
  logic line_step;

  assign words_ready = word_count >= (group ? 3'd2 : 3'd1);
  assign line_step = busy && !west_phase && top && low_on && words_ready && out_room
      && (!last_beat || job_read);

  always_comb begin
    word_pop = 2'd0;
    if (busy && west_phase && !first_segment && word_count != 3'd0 && out_room) begin
      word_pop = 2'd1;
    end
    if (busy && west_phase && first_segment && top && words_ready && out_room && low_live == 7'd0) begin
      word_pop = group ? 2'd2 : 2'd1;
    end
    if (line_step && slot_end) begin
      word_pop = group ? 2'd2 : 2'd1;
    end
  end

  always_comb begin
    stream_use = 1'b0;
    if (west_fire && first_segment && !top) begin
      stream_use = 1'b1;
    end
    if (body_fire && !top) begin
      stream_use = (!group && origin_three) ? high_on : low_on;
    end
  end

  // Load the next job
  logic [6:0] job_body_real;

  assign job_done = body_fire && last_beat;
  assign job_load = job_valid && (!busy || job_done);
  assign job_body_real = job_last_column > 7'd5 ? job_last_column - 7'd5 : 7'd0;

  // Step the counters
  // The compares on the counters are made a cycle ahead for each outcome (a new job, a body beat, a
  // west step) and registered, so the fire decisions start from flops and only pick the outcome.
  logic [6:0] job_low;
  logic [6:0] job_high;
  logic [2:0] job_end;
  logic [3:0] job_slot;
  logic [2:0] job_column;
  logic [5:0] beat_step;
  logic [3:0] slot_step;
  logic [3:0] slot_west;
  logic [2:0] column_step;
  logic [3:0] slot_limit;

  assign job_low = job_group ? job_body_real : (job_body_real + 7'd1) >> 1;
  assign job_high = job_body_real >> 1;
  assign job_end = job_last_column < 7'd5 ? job_last_column[2:0] : 3'd5;
  assign job_slot = job_group ? job_line_rem : {1'b0, job_line_rem[3:1]};
  assign job_column = job_origin_three ? 3'd3 : 3'd0;
  assign beat_step = beat + 6'd1;
  assign slot_step = top && low_on ? (slot_end ? 4'd0 : slot + 4'd1) : slot;
  assign slot_west = first_segment && top ? (group ? 4'd6 : 4'd3) : slot;
  assign column_step = group ? west_column + 3'd1 : west_column + 3'd2;
  assign slot_limit = group ? 4'd11 : 4'd5;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      busy <= 1'b0;
      west_phase <= 1'b0;
      beat <= 6'd0;
      slot <= 4'd0;
      west_column <= 3'd0;
      low_on <= 1'b0;
      high_on <= 1'b0;
      last_beat <= 1'b0;
      slot_end <= 1'b0;
      stream_final <= 1'b0;
    end else if (job_load) begin
      busy <= 1'b1;
      west_phase <= 1'b1;
      beat <= 6'd0;
      slot <= job_slot;
      west_column <= job_column;
      low_on <= job_low != 7'd0;
      high_on <= job_high != 7'd0;
      last_beat <= job_body_beats == 6'd1;
      slot_end <= job_slot == (job_group ? 4'd11 : 4'd5) || job_low == 7'd1;
      stream_final <= job_group ? job_column >= job_end : job_column + 3'd1 >= job_end;
    end else begin
      if (job_done) begin
        busy <= 1'b0;
      end
      if (body_fire) begin
        beat <= beat_step;
        slot <= slot_step;
        low_on <= {1'b0, beat_step} < low_live;
        high_on <= {1'b0, beat_step} < high_live;
        last_beat <= beat_step == body_beats - 6'd1;
        slot_end <= slot_step == slot_limit || {1'b0, beat_step} == low_live - 7'd1;
      end
      if (west_emit) begin
        west_phase <= 1'b0;
        slot <= slot_west;
        slot_end <= slot_west == slot_limit || {1'b0, beat} == low_live - 7'd1;
      end
      if (west_fire && !west_needs_room) begin
        west_column <= column_step;
        stream_final <= group ? column_step >= west_end : column_step + 3'd1 >= west_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_load) begin
      group <= job_group;
      first_segment <= job_first_segment;
      top <= job_top;
      origin_three <= job_origin_three;
      last_column <= job_last_column;
      body_beats <= job_body_beats;
      low_live <= job_low;
      high_live <= job_high;
      west_end <= job_end;
      save_edge <= job_save_edge;
      row_index <= job_row_index;
      final_row <= job_final_row;
    end
    if (west_fire) begin
      for (int i = 0; i < 6; i++) begin
        collect[i] <= raw[i];
      end
    end
    if (west_fire && !group && west_high == 3'd6) begin
      held <= beat_high;
    end
    if (west_emit) begin
      last <= west[5];
    end
    if (body_fire) begin
      last <= group ? {out_high, out_low} : {10'd0, out_high};
    end
    if (body_fire && !group && origin_three && !top && high_on) begin
      held <= beat_high;
    end
  end

  // Form the output beat
  always_comb begin
    out_beat = '0;
    if (west_emit) begin
      out_beat[120] = 1'b1;
      for (int i = 0; i < 6; i++) begin
        out_beat[10*i +: 10] = west[i][9:0];
        if (group) begin
          out_beat[60+10*i +: 10] = west[i][19:10];
        end
      end
    end else begin
      out_beat[19:0] = {out_high, out_low};
    end
  end

  assign out_push = west_emit || body_fire;

  // Hold the output beats
  logic out_pop;

  assign out_pop = feed_valid && feed_ready;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      out_fill <= 2'd0;
      out_write <= 1'b0;
      out_read <= 1'b0;
    end else begin
      out_fill <= out_fill - {1'b0, out_pop} + {1'b0, out_push};
      if (out_push) begin
        out_write <= !out_write;
      end
      if (out_pop) begin
        out_read <= !out_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_entry[out_write] <= out_beat;
    end
  end

  assign feed_valid = out_fill != 2'd0;
  assign out_head = out_entry[out_read];
  assign feed_west = out_head[120];
  assign feed_data = out_head[119:0];

  // Save the columns that the next segment takes as its west columns
  // Luma rows share an edge word in pairs: the even row waits here for the odd row, unless it is the
  // last row of the pass. The write is granted in the cycle after the row ends, long before the next
  // row reaches these columns again, so the capture registers drive the write data.
  logic [59:0] edge_luma;
  logic [59:0] edge_cb;
  logic [59:0] edge_cr;
  logic [59:0] even_row;
  logic [10:0] edge_word;
  logic [9:0]  edge_offset;
  logic        edge_beat;
  logic        edge_write;
  logic        edge_chroma;
  logic        edge_pair;

  assign edge_beat = body_fire && save_edge && beat >= (group ? 6'd26 : 6'd29);
  assign edge_write = edge_beat && last_beat && (group || row_index[0] || final_row);

  // Interleave the newest three beats of both shift registers into the luma edge columns
  // A luma beat carries its low column in the Cb register and its high column in the Cr register.
  assign edge_luma = {edge_cr[59:50], edge_cb[59:50], edge_cr[49:40], edge_cb[49:40], edge_cr[39:30], edge_cb[39:30]};

  assign edge_word = group ? 11'd1422 + {4'd0, row_index} : 11'd1388 + {5'd0, row_index[6:1]};

  always_ff @(posedge clk) begin
    if (edge_beat) begin
      edge_cb <= {out_low, edge_cb[59:10]};
      edge_cr <= {out_high, edge_cr[59:10]};
    end
    if (edge_beat && last_beat && !group && !row_index[0]) begin
      even_row <= {out_high, out_low, edge_luma[59:20]};
    end
    if (edge_write) begin
      edge_offset <= edge_word[9:0];
      edge_chroma <= group;
      edge_pair <= row_index[0];
    end
  end

  // Edge words lie between 1388 and 1549, so bit 10 of the address is always one and is not stored.
  assign edge_address = {1'b1, edge_offset};

  always_comb begin
    if (edge_chroma) begin
      edge_data = {edge_cr, edge_cb};
    end else if (edge_pair) begin
      edge_data = {edge_luma, even_row};
    end else begin
      edge_data = {60'd0, edge_luma};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      edge_request <= 1'b0;
    end else if (edge_write) begin
      edge_request <= 1'b1;
    end else if (edge_grant) begin
      edge_request <= 1'b0;
    end
  end

  assign idle = !busy && out_fill == 2'd0 && !edge_request;

endmodule
