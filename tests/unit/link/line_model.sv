// Line device model on clk_lane: checks the transmit link frame and loops the word back.
module line_model (
  input  logic         clk,
  input  logic         rst,
  input  logic [132:0] word_tx,
  input  logic         hold_training,   // never return to data
  input  logic         break_sync,      // send 0 on the alignment bit
  output logic [132:0] line_word,
  output logic         data_mode
);

  import lane_pkg::*;

  // TRANSMIT FRAME CHECK
  // An independent bit-serial reading of the transmit link frame.
  int          frames;
  int          sync_errors;
  int          crc_errors;
  int          crc_checks;
  logic        locked;
  int          position;
  logic [39:0] bits;
  logic [15:0] running;
  logic [15:0] last_crc;
  logic        last_crc_valid;
  logic        started;
  logic [7:0]  status;
  int          clear_frames;

  function automatic logic sync_at(input logic [39:0] history, input int back);
    for (int j = 0; j < 8; j++)
      if (history[back + 7 - j] != LINK_SYNC[j]) return 1'b0;
    return 1'b1;
  endfunction

  logic [39:0] history;
  logic [15:0] crc;
  logic [15:0] field;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frames         <= 0;
      sync_errors    <= 0;
      crc_errors     <= 0;
      crc_checks     <= 0;
      locked         <= 1'b0;
      position       <= 0;
      bits           <= '0;
      running        <= 16'hFFFF;
      last_crc       <= '0;
      last_crc_valid <= 1'b0;
      started        <= 1'b0;
      status         <= 8'h01;
    end else begin
      history = {bits[38:0], word_tx[0]};
      crc     = position == 0 ? 16'hFFFF : running;

      bits <= history;
      for (int i = 1; i <= 132; i++) crc = crc16_bit(crc, word_tx[i]);
      running <= crc;

      if (!locked) begin
        if (sync_at(history, 0) && sync_at(history, 32)) begin
          locked   <= 1'b1;
          position <= 8;
        end
      end else begin
        position <= (position + 1) % LINK_FRAME;
        if (position == 0) started <= 1'b1;
        if (position == 7 && !sync_at(history, 0)) sync_errors <= sync_errors + 1;
        if (position == 15)
          for (int i = 0; i < 8; i++) status[i] <= history[7 - i];
        if (position == 31) begin
          frames         <= frames + 1;
          last_crc       <= crc;
          last_crc_valid <= started;
          for (int i = 0; i < 16; i++) field[i] = history[15 - i];
          if (last_crc_valid) begin
            crc_checks <= crc_checks + 1;
            if (field != last_crc) crc_errors <= crc_errors + 1;
          end
        end
      end
    end

  // TRAINING RESPONDER
  // Data turns to training a set number of words after the last word of the
  // first link frame whose status byte has RX_NOT_ALIGNED set, which the
  // link specification allows to be up to 256 words. Data returns from the
  // start of a link frame once the bit was seen clear in two frames in a row.
  int         turnaround_words  = 256;   // 1 to 256, the first training word
  bit         turnaround_random = 1'b0;  // draw it from 1 to 256 every time
  int         turnaround_count;
  logic [2:0] train_phase;
  logic       return_due;
  logic       word_is_data;               // line_word carries data

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      data_mode        <= 1'b0;
      clear_frames     <= 0;
      return_due       <= 1'b0;
      train_phase      <= '0;
      turnaround_count <= 0;
    end else begin
      train_phase <= train_phase + 3'd1;
      if (locked && position == 16) begin
        if (status[0]) begin
          clear_frames <= 0;
          return_due   <= 1'b0;
        end else begin
          clear_frames <= clear_frames + 1;
          if (!data_mode && clear_frames >= 1 && !hold_training) return_due <= 1'b1;
        end
      end
      if (locked && position == 31 && status[0] && data_mode && turnaround_count == 0)
        turnaround_count <= turnaround_random ? $urandom_range(1, 256) : turnaround_words;
      if (turnaround_count > 0) turnaround_count <= turnaround_count - 1;
      if (turnaround_count == 1) data_mode <= 1'b0;
      if (return_due && locked && position == 31) begin
        data_mode  <= 1'b1;
        return_due <= 1'b0;
      end
    end

  // LINE WORD
  always_ff @(posedge clk) begin
    word_is_data <= data_mode && turnaround_count != 1;
    if (data_mode && turnaround_count != 1) begin
      line_word <= word_tx;
      if (break_sync) line_word[0] <= 1'b0;
    end else begin
      for (int k = 0; k < PAIRS; k++)
        line_word[7*k +: 7] <= train_phase == 3'd7 ? TRAIN_MARK : TRAIN_WORD;
    end
  end

endmodule
