// Bank port control: zero fill after reset, sweep reads and the read-modify-write of station vectors.
module bank_writer
  import uge_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // VECTORS
  input  logic                    vec_valid,
  output logic                    vec_ready,
  input  logic [STATION_BITS-1:0] vec_station,
  input  logic [ADDRESS_BITS-1:0] vec_index,
  input  logic [VECTOR_BITS-1:0]  vec_data,
  input  logic                    vec_last,

  // SWEEP READS
  input  logic                    sweep_read,
  input  logic [ADDRESS_BITS-1:0] sweep_address,

  // OLD WORD FROM THE OPERAND REGISTER
  input  logic [OPERAND_BITS-1:0] operand,
  output logic                    operand_load,

  // BANK PORTS
  output logic [NUM_BANKS-1:0]    bank_enable,
  output logic                    bank_write,
  output logic [ADDRESS_BITS-1:0] bank_address,
  output logic [WORD_BITS-1:0]    write_data,

  // STATUS
  output logic                    fill_busy,
  output logic                    writer_idle
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);

  logic                    fill_busy_q;
  logic [ADDRESS_BITS-1:0] fill_address_q;
  logic                    ready_q;
  logic                    issue_d1_q;
  logic                    issue_d2_q;
  logic                    issue_d3_q;
  logic [STATION_BITS-1:0] station_q;
  logic [ADDRESS_BITS-1:0] index_q;
  logic [NUM_STATIONS-1:0] partner_q;             // one-hot, the other station of the word
  logic [VECTOR_BITS-1:0]  data_q;
  logic                    open_q;
  logic                    idle_q;
  logic                    read_d1_q;
  logic                    read_d2_q;
  logic [WORD_BITS-1:0]    write_data_q;

  logic                    accept;
  logic                    same_word;
  logic                    read_issue;
  logic                    write_slot;
  logic [VECTOR_BITS-1:0]  partner_vector;
  logic [WORD_BITS-1:0]    merged_word;
  logic [BANK_BITS-1:0]    read_bank;
  logic [BANK_BITS-1:0]    write_bank;

  // ZERO FILL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy_q    <= 1'b1;
      fill_address_q <= '0;
    end else if (fill_busy_q) begin
      fill_address_q <= fill_address_q + 1'b1;
      if (fill_address_q == '1) begin
        fill_busy_q <= 1'b0;
      end
    end
  end

  // READ ISSUE
  // A vector's old word is read while the vector is still offered, and the vector is taken one
  // cycle later. Its merged write follows three cycles after the read, in a slot where no read
  // may issue. A vector for the word whose write is still pending waits for that write.
  assign read_bank  = vec_station[STATION_BITS-1:1];
  assign write_bank = station_q[STATION_BITS-1:1];
  assign same_word  = (read_bank == write_bank) && (vec_index == index_q);
  assign write_slot = issue_d3_q;
  assign read_issue = vec_valid
                    && !ready_q
                    && !write_slot
                    && !(issue_d2_q && same_word)
                    && !fill_busy_q
                    && !sweep_read;
  assign accept     = vec_valid && ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      issue_d1_q <= 1'b0;
      issue_d2_q <= 1'b0;
      issue_d3_q <= 1'b0;
    end else begin
      ready_q    <= read_issue;
      issue_d1_q <= read_issue;
      issue_d2_q <= issue_d1_q;
      issue_d3_q <= issue_d2_q;
    end
  end

  assign vec_ready = ready_q;

  // VECTOR IN FLIGHT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_q <= '0;
      index_q   <= '0;
      partner_q <= '0;
      open_q    <= 1'b0;
    end else if (accept) begin
      station_q <= vec_station;
      index_q   <= vec_index;
      partner_q <= NUM_STATIONS'(1) << (vec_station ^ STATION_BITS'(1));
      open_q    <= !vec_last;
    end
  end

  // The vector data has no reset, because it is read only in the write slot after its load.
  always_ff @(posedge clk) begin
    if (accept) begin
      data_q <= vec_data;
    end
  end

  // MERGE
  always_comb begin
    partner_vector = '0;
    for (int s = 0; s < NUM_STATIONS; s++) begin
      partner_vector |= {VECTOR_BITS{partner_q[s]}} & operand[s*VECTOR_BITS +: VECTOR_BITS];
    end
  end

  assign merged_word = station_q[0] ? {data_q, partner_vector} : {partner_vector, data_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_data_q <= '0;
    end else if (write_slot) begin
      write_data_q <= merged_word;
    end
  end

  assign write_data = write_data_q;

  // BANK PORTS
  always_comb begin
    bank_enable  = '0;
    bank_write   = 1'b0;
    bank_address = vec_index;
    if (fill_busy_q) begin
      bank_enable  = '1;
      bank_write   = 1'b1;
      bank_address = fill_address_q;
    end else if (sweep_read) begin
      bank_enable  = '1;
      bank_address = sweep_address;
    end else if (write_slot) begin
      bank_enable[write_bank] = 1'b1;
      bank_write              = 1'b1;
      bank_address            = index_q;
    end else if (read_issue) begin
      bank_enable[read_bank] = 1'b1;
    end
  end

  // OPERAND LOAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_d1_q <= 1'b0;
      read_d2_q <= 1'b0;
    end else begin
      read_d1_q <= (|bank_enable) && !bank_write;
      read_d2_q <= read_d1_q;
    end
  end

  assign operand_load = read_d2_q;

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= !open_q && !vec_valid && !issue_d1_q && !issue_d2_q && !issue_d3_q;
    end
  end

  assign fill_busy   = fill_busy_q;
  assign writer_idle = idle_q;

  // INTERLOCK CHECKS
  // These are checked on the port history. A word is never read two cycles after a read of the
  // same word, and no read issues one or three cycles after another read, when its merged write
  // is on the port.
  a_read_after_write : assert property (@(posedge clk) disable iff (!rst_n)
    !(read_issue && $past(read_issue, 2) && ($past({read_bank, vec_index}, 2) == {read_bank, vec_index})));

  a_write_slot_free : assert property (@(posedge clk) disable iff (!rst_n)
    !(read_issue && ($past(read_issue, 1) || $past(read_issue, 3))));

  a_sweep_alone : assert property (@(posedge clk) disable iff (!rst_n)
    !(sweep_read && (issue_d1_q || issue_d2_q || issue_d3_q || fill_busy_q)));

  a_vector_held : assert property (@(posedge clk) disable iff (!rst_n)
    !ready_q || vec_valid);

endmodule
