// Readout of every accumulator and sum word, and the clear passes.
module readout_sequencer #(
  parameter int LAG_CHANNELS = 8,
  parameter int FIFO_DEPTH   = 32
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         fifo_reset,
  input  logic                         phase,
  input  logic                         readout_grant,
  input  logic [$clog2(FIFO_DEPTH):0] room,
  input  logic [$clog2(FIFO_DEPTH):0] unread,
  input  logic [2:0]                   packet_commit,
  input  logic [15:0]                  header_run_number,
  input  logic [15:0]                  header_skipped,
  input  logic [15:0]                  run_accepted,
  input  logic [LAG_CHANNELS-1:0][15:0] product_count,
  input  logic [15:0]                  sum_count,
  input  logic [127:0]                 ro_data,
  input  logic                         ro_data_valid,
  output logic                         ro_valid,
  output logic [3:0]                   ro_select,
  output logic [7:0]                   ro_addr,
  output logic                         clear_valid,
  output logic [7:0]                   clear_addr,
  output logic                         clear_history,
  output logic                         count_clear,
  output logic                         readout_active,
  output logic                         readout_sending,
  output logic                         clearing,
  output logic                         readout_start,
  output logic [1:0]                   readout_commit,
  output logic                         readout_word_valid,
  output logic [64:0]                  readout_word,
  output logic                         readout_cut,
  output logic [12:0]                  cut_words
);

  localparam logic [3:0]  SECTION_SUMS  = 4'd15;
  localparam logic [3:0]  LAST_SECTION  = 4'(LAG_CHANNELS);
  localparam logic [12:0] READOUT_WORDS = 13'(1 + (LAG_CHANNELS + 1) * 513);
  localparam int          LEVEL_BITS    = $clog2(FIFO_DEPTH) + 1;

  typedef enum logic [2:0] {
    STATE_CLEAR,
    STATE_IDLE,
    STATE_READ,
    STATE_FINISH,
    STATE_SEND,
    STATE_DRAIN
  } state_t;

  state_t      state;
  logic        clear_all;
  logic [7:0]  address;
  logic [3:0]  section;
  logic        section_gap;
  logic [3:0]  in_flight;
  logic [7:0]  return_address;
  logic [3:0]  return_section;
  logic [3:0]  count_section;
  logic        header_select;
  logic        count_select;
  logic        count_due;
  logic        high_pending;
  logic        high_last;
  logic [63:0] high_data;
  logic [12:0] words_left;
  logic [LEVEL_BITS-1:0] words_committed;
  logic [LEVEL_BITS-1:0] words_behind;

  // SECTION FIELDS
  function automatic logic [3:0] section_code(input logic [3:0] index);
    return (index == LAST_SECTION) ? SECTION_SUMS : index;
  endfunction

  logic [7:0]  count_lag;
  logic [15:0] count_value;

  always_comb begin
    if (count_section == LAST_SECTION)
      count_lag = 8'd0;
    else if (count_section < 4'd4)
      count_lag = {4'd0, count_section} + 8'd1;
    else
      count_lag = {3'd0, count_section, 1'b0} - 8'd2;
  end

  always_comb begin
    count_value = sum_count;
    for (int channel = 0; channel < LAG_CHANNELS; channel++)
      if (count_section == 4'(channel))
        count_value = product_count[channel];
  end

  // STEP CONDITIONS
  // The last read of a section also reserves the next section's count word,
  // which follows that read's data. The read slot after it stays empty, so
  // the count word has a write cycle of its own.
  logic reading;
  logic cut;
  logic section_end;
  logic read_go;
  logic finish_go;
  logic data_low;
  logic return_end;
  logic tail_left;

  // A readout stays under way until its last word has left the port, as the
  // release pointer shows it to this side. A cut after the last write finds
  // every accumulator read and cleared, so it gets no clear pass.
  assign reading     = (state == STATE_READ) | (state == STATE_FINISH);
  assign tail_left   = (state == STATE_SEND) & (unread > words_behind);
  assign cut         = (reading | tail_left) & fifo_reset;
  assign section_end = (address == 8'd255) & (section != LAST_SECTION);
  assign read_go     = (state == STATE_READ) & ~fifo_reset & phase & ~section_gap
                     & (room >= (section_end ? LEVEL_BITS'(3) : LEVEL_BITS'(2)));
  assign finish_go   = (state == STATE_FINISH) & ~fifo_reset & (in_flight == 4'd0) & ~high_pending;
  assign data_low    = reading & ro_data_valid;
  assign return_end  = data_low & (return_address == 8'd255) & (return_section != LAST_SECTION);

  assign readout_commit = read_go ? (section_end ? 2'd3 : 2'd2) : 2'd0;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= STATE_CLEAR;
      clear_all      <= 1'b1;
      address        <= 8'd0;
      section        <= 4'd0;
      readout_active <= 1'b0;
    end else begin
      case (state)
        STATE_CLEAR: begin
          address <= address + 8'd1;
          if (address == 8'd255)
            state <= STATE_IDLE;
        end
        STATE_IDLE: begin
          if (readout_grant) begin
            state          <= STATE_READ;
            address        <= 8'd0;
            section        <= 4'd0;
            readout_active <= 1'b1;
          end
        end
        STATE_READ: begin
          if (cut) begin
            state          <= STATE_DRAIN;
            readout_active <= 1'b0;
          end else if (read_go) begin
            address <= address + 8'd1;
            if (address == 8'd255) begin
              section <= section + 4'd1;
              if (section == LAST_SECTION)
                state <= STATE_FINISH;
            end
          end
        end
        STATE_FINISH: begin
          if (cut) begin
            state          <= STATE_DRAIN;
            readout_active <= 1'b0;
          end else if (finish_go) begin
            state          <= STATE_SEND;
            readout_active <= 1'b0;
          end
        end
        STATE_SEND: begin
          if (fifo_reset | ~tail_left)
            state <= STATE_IDLE;
        end
        // drain after a cut
        default: begin
          if (in_flight == 4'd0) begin
            state     <= STATE_CLEAR;
            clear_all <= 1'b0;
            address   <= 8'd0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      section_gap <= 1'b0;
    else if (read_go)
      section_gap <= section_end;
    else if (phase)
      section_gap <= 1'b0;
  end

  // A cut readout is over at once. Its drain and clear pass only hold off
  // frame acceptance and the next readout.
  assign clearing        = (state == STATE_CLEAR) | (state == STATE_DRAIN);
  assign readout_sending = state == STATE_SEND;

  // MACRO REQUESTS
  // Reads leave only in cycles with phase 0, so their data returns at least
  // two cycles apart and the upper half always has its own write cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      ro_valid      <= 1'b0;
      ro_select     <= 4'd0;
      ro_addr       <= 8'd0;
      clear_valid   <= 1'b0;
      clear_addr    <= 8'd0;
      clear_history <= 1'b0;
      count_clear   <= 1'b0;
    end else begin
      ro_valid      <= read_go;
      ro_select     <= section_code(section);
      ro_addr       <= address;
      clear_valid   <= state == STATE_CLEAR;
      clear_addr    <= address;
      clear_history <= clear_all;
      count_clear   <= ((state == STATE_CLEAR) & ~clear_all & (address == 8'd255)) | finish_go;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      in_flight <= 4'd0;
    else
      in_flight <= in_flight + {3'd0, read_go} - {3'd0, ro_data_valid};
  end

  // RETURNS
  always_ff @(posedge clk) begin
    if (rst | (state == STATE_IDLE)) begin
      return_address <= 8'd0;
      return_section <= 4'd0;
    end else if (data_low) begin
      return_address <= return_address + 8'd1;
      if (return_address == 8'd255)
        return_section <= return_section + 4'd1;
    end
  end

  // WORD ACCOUNTING
  // Words are counted when they are committed, so a cut readout knows how
  // many never reached the FIFO. The grant commits the header and the first
  // count word.
  always_ff @(posedge clk) begin
    if (rst) begin
      words_left      <= 13'd0;
      words_committed <= '0;
    end else if (readout_grant & (state == STATE_IDLE)) begin
      words_left      <= READOUT_WORDS - 13'd2;
      words_committed <= LEVEL_BITS'(2);
    end else begin
      words_left <= words_left - {11'd0, readout_commit};
      if (words_committed < LEVEL_BITS'(FIFO_DEPTH))
        words_committed <= words_committed + LEVEL_BITS'(readout_commit);
    end
  end

  // Packets formed after the last write queue behind the readout's words,
  // so those words are the unread ones less the words committed since.
  always_ff @(posedge clk) begin
    if (rst | finish_go)
      words_behind <= '0;
    else if (state == STATE_SEND)
      words_behind <= words_behind + LEVEL_BITS'(packet_commit);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      readout_cut <= 1'b0;
      cut_words   <= 13'd0;
    end else begin
      readout_cut <= cut;
      if (state == STATE_SEND)
        cut_words <= 13'(unread - words_behind);
      else
        cut_words <= words_left + 13'((unread < words_committed) ? unread : words_committed);
    end
  end

  // READOUT WORDS
  always_ff @(posedge clk) begin
    if (rst) begin
      header_select <= 1'b0;
      count_select  <= 1'b0;
      count_due     <= 1'b0;
      high_pending  <= 1'b0;
      high_last     <= 1'b0;
    end else begin
      header_select <= readout_grant & (state == STATE_IDLE);
      count_select  <= header_select | (count_due & ~cut);
      count_due     <= return_end & ~cut;
      high_pending  <= data_low & ~cut;
      high_last     <= data_low & (state == STATE_FINISH) & (in_flight == 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (header_select)
      count_section <= 4'd0;
    else if (count_due)
      count_section <= return_section;
  end

  always_ff @(posedge clk) begin
    if (data_low)
      high_data <= ro_data[127:64];
  end

  assign readout_start = header_select;

  logic [64:0] header_word;
  logic [64:0] count_word;

  assign header_word = {1'b0, 4'd4, 4'(LAG_CHANNELS), header_run_number, 8'd0, header_skipped, run_accepted};
  assign count_word  = {1'b0, 4'd5, section_code(count_section), count_lag, 32'd0, count_value};

  assign readout_word_valid = header_select | count_select | data_low | high_pending;
  assign readout_word = ({65{header_select}} & header_word)
                      | ({65{count_select}} & count_word)
                      | ({65{data_low}} & {1'b0, ro_data[63:0]})
                      | ({65{high_pending}} & {high_last, high_data});

endmodule
