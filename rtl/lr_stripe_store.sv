// Stripe store

module lr_stripe_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,

  input  logic         job_push,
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
  input  logic [2:0]   job_line_words,
  input  logic [6:0]   job_line_word,
  input  logic [3:0]   job_line,
  input  logic         job_hold,
  input  logic [1:0]   job_pass,
  output logic         job_room,
  input  logic [1:0]   stream_pass,

  input  logic         stream_valid,
  input  logic [31:0]  stream_data,
  output logic         stream_ready,

  input  logic         saved_start,
  input  logic         saved_group,
  input  logic [3:0]   saved_line,
  input  logic [6:0]   saved_word,
  input  logic [3:0]   saved_rem,
  input  logic [6:0]   saved_count,
  input  logic         saved_valid,
  input  logic [31:0]  saved_data,
  output logic         saved_ready,
  output logic         writer_idle,

  output logic         feed_valid,
  input  logic         feed_ready,
  output logic         feed_west,
  output logic [119:0] feed_data,

  output logic         idle
);

  localparam int WORDS = 6;

  typedef struct packed {
    logic       group;
    logic       first_segment;
    logic       top;
    logic       origin_three;
    logic [6:0] last_column;
    logic [5:0] body_beats;
    logic [3:0] line_rem;
    logic       save_edge;
    logic [6:0] row_index;
    logic       final_row;
    logic [2:0] line_words;
    logic [6:0] line_word;
    logic [3:0] line;
    logic       hold;
    logic [1:0] pass;
  } job_t;

  // Row jobs
  // The reader may run one job ahead of the row feed, which keeps the next row's first words ready
  // and keeps an edge word from being read before the row feed has written it.
  job_t [3:0] job_entry;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] load_pointer;
  logic [2:0] extract_pointer;
  job_t       job_in;
  job_t       read_job;
  job_t       load_job;
  logic [2:0] read_lead;
  logic       read_available;
  logic       read_done;
  logic       job_load;
  logic       job_done;
  logic       feed_idle;

  assign job_in = {job_group, job_first_segment, job_top, job_origin_three, job_last_column,
      job_body_beats, job_line_rem, job_save_edge, job_row_index, job_final_row, job_line_words,
      job_line_word, job_line, job_hold, job_pass};
  assign read_job = job_entry[read_pointer[1:0]];
  assign load_job = job_entry[load_pointer[1:0]];
  assign read_lead = read_pointer - extract_pointer;
  assign read_available = read_pointer != write_pointer && read_lead <= 3'd1;
  assign job_room = write_pointer - extract_pointer != 3'd4;

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_entry[write_pointer[1:0]] <= job_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      load_pointer <= 3'd0;
      extract_pointer <= 3'd0;
    end else begin
      if (job_push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (read_done) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (job_load) begin
        load_pointer <= load_pointer + 3'd1;
      end
      if (job_done) begin
        extract_pointer <= extract_pointer + 3'd1;
      end
    end
  end

  // Reader
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_SETUP,
    READ_EDGE,
    READ_LINES
  } read_state_t;

  read_state_t read_state;
  logic        read_group;
  logic        read_first_segment;
  logic        read_top;
  logic [6:0]  read_row_index;
  logic [2:0]  read_words;
  logic [6:0]  read_word;
  logic [3:0]  read_line;
  logic        read_hold;
  logic [1:0]  read_pass;
  logic        read_cr;
  logic [10:0] read_address_a;
  logic [10:0] read_address_b;
  logic [10:0] edge_read_address;
  logic [10:0] edge_read_word;
  logic [9:0]  edge_read_offset;
  logic [10:0] line_base_a;
  logic [10:0] line_base_b;
  logic        read_request;
  logic [10:0] read_address;
  logic        read_grant;
  logic [2:0]  reserved;
  logic        released;
  logic        last_word;

  lr_line_base u_read_base_a (
    .group    (read_group),
    .plane_cr (1'b0),
    .line     (read_line),
    .base     (line_base_a)
  );

  lr_line_base u_read_base_b (
    .group    (read_group),
    .plane_cr (1'b1),
    .line     (read_line),
    .base     (line_base_b)
  );

  // Edge words lie between 1388 and 1549, so bit 10 of the edge address is always one and is not stored.
  assign edge_read_word = read_group ? 11'd1422 + {4'd0, read_row_index} : 11'd1388 + {5'd0, read_row_index[6:1]};
  assign edge_read_address = {1'b1, edge_read_offset};

  // A top row of a pass that follows its own segment and group waits for the saved rows
  assign released = !read_hold || stream_pass != read_pass - 2'd1;
  assign read_request = reserved != 3'(WORDS)
      && (read_state == READ_EDGE || (read_state == READ_LINES && released));
  assign read_address = read_state == READ_EDGE ? edge_read_address : (read_cr ? read_address_b : read_address_a);
  assign last_word = read_words == 3'd1 && (!read_group || read_cr);
  assign read_done = (read_state == READ_SETUP && read_first_segment && (!read_top || read_words == 3'd0))
      || (read_state == READ_EDGE && read_grant && (!read_top || read_words == 3'd0))
      || (read_state == READ_LINES && read_grant && last_word);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      read_state <= READ_IDLE;
      read_cr <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (read_available) begin
            read_state <= READ_SETUP;
          end
        end
        READ_SETUP: begin
          read_cr <= 1'b0;
          if (!read_first_segment) begin
            read_state <= READ_EDGE;
          end else if (read_top && read_words != 3'd0) begin
            read_state <= READ_LINES;
          end else begin
            read_state <= READ_IDLE;
          end
        end
        READ_EDGE: begin
          if (read_grant && read_top && read_words != 3'd0) begin
            read_state <= READ_LINES;
          end else if (read_grant) begin
            read_state <= READ_IDLE;
          end
        end
        default: begin
          if (read_grant) begin
            read_cr <= read_group && !read_cr;
            if (last_word) begin
              read_state <= READ_IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_state == READ_IDLE && read_available) begin
      read_group <= read_job.group;
      read_first_segment <= read_job.first_segment;
      read_top <= read_job.top;
      read_row_index <= read_job.row_index;
      read_words <= read_job.line_words;
      read_word <= read_job.line_word;
      read_line <= read_job.line;
      read_hold <= read_job.hold;
      read_pass <= read_job.pass;
    end
    if (read_state == READ_SETUP) begin
      read_address_a <= line_base_a + {4'd0, read_word};
      read_address_b <= line_base_b + {4'd0, read_word};
      edge_read_offset <= edge_read_word[9:0];
    end
    if (read_state == READ_LINES && read_grant && (!read_group || read_cr)) begin
      read_address_a <= read_address_a + 11'd1;
      read_address_b <= read_address_b + 11'd1;
      read_words <= read_words - 3'd1;
    end
  end

  // Port arbiter
  // Edge writes go first because they are rare and must land before the next segment reads them,
  // then row feed reads, then the saved row writer, which can wait.
  logic         edge_request;
  logic [10:0]  edge_address;
  logic [119:0] edge_data;
  logic         edge_grant;
  logic         save_request;
  logic         save_write;
  logic [10:0]  save_address;
  logic [119:0] save_data;
  logic         save_grant;
  logic [10:0]  port_address;
  logic         port_write;
  logic [119:0] port_data;
  logic         port_any;

  assign edge_grant = edge_request;
  assign read_grant = read_request && !edge_request;
  assign save_grant = save_request && !edge_request && !read_request;
  assign port_any = edge_grant || read_grant || save_grant;
  assign port_address = edge_grant ? edge_address : (read_grant ? read_address : save_address);
  assign port_write = edge_grant || (save_grant && save_write);
  assign port_data = edge_grant ? edge_data : save_data;

  // Drive the macros from registers
  logic [5:0]   macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [119:0] macro_data;
  logic         return_valid_1;
  logic         return_saved_1;
  logic [2:0]   return_macro_1;
  logic         return_valid_2;
  logic         return_saved_2;
  logic [2:0]   return_macro_2;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      macro_enable <= 6'd0;
      return_valid_1 <= 1'b0;
      return_valid_2 <= 1'b0;
    end else begin
      for (int m = 0; m < 6; m++) begin
        macro_enable[m] <= port_any && port_address[10:8] == 3'(m);
      end
      return_valid_1 <= port_any && !port_write;
      return_valid_2 <= return_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    macro_write <= port_write;
    macro_address <= port_address[7:0];
    macro_data <= port_data;
    return_saved_1 <= save_grant;
    return_macro_1 <= port_address[10:8];
    return_saved_2 <= return_saved_1;
    return_macro_2 <= return_macro_1;
  end

  // Stripe macros
  logic [127:0] stripe_data [6];

  lr_sram_sp u_stripe0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data ({8'd0, macro_data}),
    .read_data  (stripe_data[0])
  );

  lr_sram_sp u_stripe1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data ({8'd0, macro_data}),
    .read_data  (stripe_data[1])
  );

  lr_sram_sp u_stripe2 (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data ({8'd0, macro_data}),
    .read_data  (stripe_data[2])
  );

  lr_sram_sp u_stripe3 (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data ({8'd0, macro_data}),
    .read_data  (stripe_data[3])
  );

  lr_sram_sp u_stripe4 (
    .clk        (clk),
    .enable     (macro_enable[4]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data ({8'd0, macro_data}),
    .read_data  (stripe_data[4])
  );

  lr_sram_sp u_stripe5 (
    .clk        (clk),
    .enable     (macro_enable[5]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data ({8'd0, macro_data}),
    .read_data  (stripe_data[5])
  );

  // Select the returning word
  logic [119:0] return_word;
  logic         return_feed;
  logic         return_save;

  always_comb begin
    return_word = stripe_data[0][119:0];
    for (int m = 1; m < 6; m++) begin
      if (return_macro_2 == 3'(m)) begin
        return_word = stripe_data[m][119:0];
      end
    end
  end

  assign return_feed = return_valid_2 && !return_saved_2;
  assign return_save = return_valid_2 && return_saved_2;

  // Word buffer of the row feed
  // A ring of words with copies of the two head words in flops of their own. The row feed selects
  // samples from the copies. A pop moves the copies from ring entries whose pointers are registered
  // ahead, so the late pop decision only drives the last multiplexer. Six words are held because a
  // chroma top row can start with a Cb and Cr pair of two columns, and the next pair must then
  // already be here.
  logic [WORDS-1:0][119:0] word;
  logic [2:0]   word_count;
  logic [2:0]   word_head;
  logic [2:0]   word_second;
  logic [2:0]   word_third;
  logic [2:0]   word_fourth;
  logic [2:0]   word_fifth;
  logic [2:0]   word_sixth;
  logic [2:0]   word_tail;
  logic [1:0]   word_pop;
  logic [119:0] word_0;
  logic [119:0] word_1;
  logic [119:0] third_word;
  logic [119:0] fourth_word;

  function automatic logic [2:0] ring_next(input logic [2:0] index);
    return index == 3'(WORDS - 1) ? 3'd0 : index + 3'd1;
  endfunction

  assign word_fifth = ring_next(word_fourth);
  assign word_sixth = ring_next(word_fifth);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      word_count <= 3'd0;
      word_head <= 3'd0;
      word_second <= 3'd1;
      word_third <= 3'd2;
      word_fourth <= 3'd3;
      word_tail <= 3'd0;
      reserved <= 3'd0;
    end else begin
      word_count <= word_count + {2'd0, return_feed} - {1'b0, word_pop};
      reserved <= reserved + {2'd0, read_grant} - {1'b0, word_pop};
      if (return_feed) begin
        word_tail <= ring_next(word_tail);
      end
      if (word_pop == 2'd1) begin
        word_head <= word_second;
        word_second <= word_third;
        word_third <= word_fourth;
        word_fourth <= word_fifth;
      end
      if (word_pop == 2'd2) begin
        word_head <= word_third;
        word_second <= word_fourth;
        word_third <= word_fifth;
        word_fourth <= word_sixth;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (return_feed) begin
      word[word_tail] <= return_word;
    end
  end

  // Follow the head words
  assign third_word = return_feed && word_tail == word_third ? return_word : word[word_third];
  assign fourth_word = return_feed && word_tail == word_fourth ? return_word : word[word_fourth];

  always_ff @(posedge clk) begin
    case (word_pop)
      2'd1: begin
        word_0 <= return_feed && word_tail == word_second ? return_word : word_1;
        word_1 <= third_word;
      end
      2'd2: begin
        word_0 <= third_word;
        word_1 <= fourth_word;
      end
      default: begin
        if (return_feed && word_tail == word_head) begin
          word_0 <= return_word;
        end
        if (return_feed && word_tail == word_second) begin
          word_1 <= return_word;
        end
      end
    endcase
  end

  // Row feed
  lr_row_feed u_row_feed (
    .clk               (clk),
    .rst               (rst),
    .flush             (flush),
    .job_valid         (load_pointer != write_pointer),
    .job_load          (job_load),
    .job_done          (job_done),
    .job_read          (read_pointer != extract_pointer),
    .job_group         (load_job.group),
    .job_first_segment (load_job.first_segment),
    .job_top           (load_job.top),
    .job_origin_three  (load_job.origin_three),
    .job_last_column   (load_job.last_column),
    .job_body_beats    (load_job.body_beats),
    .job_line_rem      (load_job.line_rem),
    .job_save_edge     (load_job.save_edge),
    .job_row_index     (load_job.row_index),
    .job_final_row     (load_job.final_row),
    .word_count        (word_count),
    .word_0            (word_0),
    .word_1            (word_1),
    .word_pop          (word_pop),
    .stream_valid      (stream_valid),
    .stream_data       (stream_data),
    .stream_ready      (stream_ready),
    .edge_request      (edge_request),
    .edge_address      (edge_address),
    .edge_data         (edge_data),
    .edge_grant        (edge_grant),
    .feed_valid        (feed_valid),
    .feed_ready        (feed_ready),
    .feed_west         (feed_west),
    .feed_data         (feed_data),
    .idle              (feed_idle)
  );

  // Saved rows
  lr_line_writer u_line_writer (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),
    .start           (saved_start),
    .start_group     (saved_group),
    .start_line      (saved_line),
    .start_word      (saved_word),
    .start_rem       (saved_rem),
    .start_count     (saved_count),
    .beat_valid      (saved_valid),
    .beat_data       (saved_data),
    .beat_ready      (saved_ready),
    .request         (save_request),
    .request_write   (save_write),
    .request_address (save_address),
    .request_data    (save_data),
    .grant           (save_grant),
    .return_valid    (return_save),
    .return_data     (return_word),
    .idle            (writer_idle)
  );

  assign idle = feed_idle && writer_idle && write_pointer == extract_pointer && read_state == READ_IDLE;

endmodule
