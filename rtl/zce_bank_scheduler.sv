// Staging bank scheduler

module zce_bank_scheduler #(
  parameter int NUM_BANKS = 16
) (
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic [NUM_BANKS-1:0]   slot_waiting,
  input  logic [NUM_BANKS-1:0]   slot_copy_waiting,

  input  logic [4:0]             write_valid,
  input  logic [19:0]            write_slot,
  input  logic [44:0]            write_index,
  input  logic [15:0]            link_bank,
  input  logic [3:0]             next_valid,
  input  logic [15:0]            next_slot,
  input  logic [3:0]             next_high_index,
  input  logic [15:0]            next_bank,
  output logic [3:0]             write_next,
  output logic [4:0]             write_taken,
  output logic [4:0]             write_accepted,
  output logic [3:0]             write_stray,
  output logic [4:0]             write_grant,

  input  logic [1:0]             read_valid,
  input  logic [7:0]             read_bank,
  output logic [1:0]             read_grant,

  output logic [8*NUM_BANKS-1:0] bank_select
);

  localparam int WRITERS = 5;

  function automatic logic [3:0] bank_of(input logic [3:0] slot, input logic [7:0] index);
    logic [8:0] sum;
    sum = {5'd0, slot} + {1'b0, index};
    if (NUM_BANKS == 16) begin
      bank_of = sum[3:0];
    end else begin
      bank_of = 4'(sum % 9'(NUM_BANKS));
    end
  endfunction

  // Split writer fields
  logic [3:0] slot  [WRITERS];
  logic [8:0] index [WRITERS];
  logic [3:0] bank  [WRITERS];
  logic [15:0] waiting_padded;
  logic [15:0] copy_waiting_padded;

  assign waiting_padded = 16'(slot_waiting);
  assign copy_waiting_padded = 16'(slot_copy_waiting);

  for (genvar writer = 0; writer < WRITERS; writer++) begin : gen_split
    assign slot[writer] = write_slot[4*writer +: 4];
    assign index[writer] = write_index[9*writer +: 9];
    if (writer < 4) begin : gen_link
      assign bank[writer] = link_bank[4*writer +: 4];
    end else begin : gen_append
      assign bank[writer] = bank_of(slot[writer], index[writer][7:0]);
    end
  end

  // Drop stray beats
  // A link beat is stored only in a copy slot, so a beat aimed at a slot
  // that the append intake is filling is dropped too.
  logic [WRITERS-1:0] stray;
  logic [WRITERS-1:0] protection;
  logic [WRITERS-1:0] request;
  logic [WRITERS-1:0] storable;

  for (genvar writer = 0; writer < WRITERS; writer++) begin : gen_request
    if (writer < 4) begin : gen_link
      assign storable[writer] = copy_waiting_padded[slot[writer]];
    end else begin : gen_append
      assign storable[writer] = waiting_padded[slot[writer]];
    end
    assign stray[writer] = write_valid[writer] & (!storable[writer] | (index[writer] > 9'd256));
    assign protection[writer] = write_valid[writer] & !stray[writer] & index[writer][8];
    assign request[writer] = write_valid[writer] & !stray[writer] & !index[writer][8];
  end

  // Offer each link's next beat
  // A link whose head beat is refused may write the beat behind it instead,
  // but only a data beat for a copy slot.
  logic [3:0] alternate;

  for (genvar link = 0; link < 4; link++) begin : gen_alternate
    assign alternate[link] = next_valid[link]
                           & copy_waiting_padded[next_slot[4*link +: 4]]
                           & !next_high_index[link];
  end

  // Grant drain reads
  logic reads_collide;
  assign reads_collide = read_valid[0] & read_valid[1] & (read_bank[3:0] == read_bank[7:4]);
  assign read_grant[0] = read_valid[0];
  assign read_grant[1] = read_valid[1] & !reads_collide;

  // Rotate writer priority
  logic [WRITERS-1:0] first_writer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_writer <= 5'b00001;
    end else begin
      first_writer <= {first_writer[3:0], first_writer[4]};
    end
  end

  // Writer v goes before writer w when v comes first counting from first_writer.
  function automatic logic goes_before(input logic [4:0] first, input int v, input int w);
    logic result;
    result = 1'b0;
    for (int start = 0; start < WRITERS; start++) begin
      if (first[start]) begin
        result = ((v - start + WRITERS) % WRITERS) < ((w - start + WRITERS) % WRITERS);
      end
    end
    goes_before = result;
  endfunction

  // Track held writes
  // held[b] is set when bank b will still hold an unwritten beat after the
  // macro cycle already scheduled, so it cannot take another write now.
  logic [NUM_BANKS-1:0] held;
  logic [15:0]          held_padded;

  assign held_padded = 16'(held);

  // Grant head beats
  logic [WRITERS-1:0] head_grant;

  for (genvar writer = 0; writer < WRITERS; writer++) begin : gen_grant
    logic [WRITERS-1:0] writer_conflict;

    for (genvar other = 0; other < WRITERS; other++) begin : gen_other
      if (other == writer) begin : gen_self
        assign writer_conflict[other] = 1'b0;
      end else begin : gen_pair
        assign writer_conflict[other] = request[other]
                                      & (bank[other] == bank[writer])
                                      & goes_before(first_writer, other, writer);
      end
    end

    assign head_grant[writer] = request[writer] & !held_padded[bank[writer]] & !(|writer_conflict);
  end

  // Grant next beats
  // Every head request and every earlier next request blocks a next beat of
  // the same bank, whether or not it is granted. This keeps the grant one
  // level deep.
  logic [3:0] next_grant;
  logic [3:0] next_bank_of [4];

  for (genvar link = 0; link < 4; link++) begin : gen_next_bank
    assign next_bank_of[link] = next_bank[4*link +: 4];
  end

  for (genvar link = 0; link < 4; link++) begin : gen_next_grant
    logic [WRITERS-1:0] head_conflict;
    logic [3:0]         next_conflict;

    for (genvar other = 0; other < WRITERS; other++) begin : gen_head
      if (other == link) begin : gen_self
        assign head_conflict[other] = 1'b0;
      end else begin : gen_pair
        assign head_conflict[other] = request[other] & (bank[other] == next_bank_of[link]);
      end
    end

    for (genvar other = 0; other < 4; other++) begin : gen_next
      if (other == link) begin : gen_self
        assign next_conflict[other] = 1'b0;
      end else begin : gen_pair
        assign next_conflict[other] = alternate[other]
                                    & (next_bank_of[other] == next_bank_of[link])
                                    & goes_before(first_writer, other, link);
      end
    end

    assign next_grant[link] = alternate[link] & !head_grant[link] & !protection[link] & !stray[link]
                            & !held_padded[next_bank_of[link]]
                            & !(|head_conflict) & !(|next_conflict);
  end

  assign write_grant = head_grant | {1'b0, next_grant};
  assign write_next = next_grant;
  assign write_stray = stray[3:0];
  assign write_accepted = write_grant | protection;
  assign write_taken = write_grant | protection | stray;

  // Register bank selects
  // Bits 1:0 are the drain reads and bits 6:2 the writer that lands in the
  // hold register. Bit 7 writes the hold register to the macro, which
  // happens in any cycle without a read.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    logic [7:0] select_next;
    logic [7:0] select;
    logic       bank_read;
    logic       bank_write;
    logic       hold_pending;

    assign select_next[0] = read_grant[0] & (read_bank[3:0] == 4'(b));
    assign select_next[1] = read_grant[1] & (read_bank[7:4] == 4'(b));
    for (genvar writer = 0; writer < WRITERS; writer++) begin : gen_writer
      if (writer < 4) begin : gen_link
        assign select_next[2+writer] = (head_grant[writer] & (bank[writer] == 4'(b)))
                                     | (next_grant[writer] & (next_bank_of[writer] == 4'(b)));
      end else begin : gen_append
        assign select_next[2+writer] = head_grant[writer] & (bank[writer] == 4'(b));
      end
    end

    assign bank_read = |select_next[1:0];
    assign bank_write = |select_next[6:2];
    assign select_next[7] = (held[b] | bank_write) & !bank_read;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        select <= 8'd0;
        hold_pending <= 1'b0;
      end else begin
        select <= select_next;
        hold_pending <= (hold_pending | bank_write) & bank_read;
      end
    end

    assign held[b] = hold_pending;
    assign bank_select[8*b +: 8] = select;

    // Check one read, one landing write and a free hold register
    always_ff @(posedge clk) begin
      if (reset_n) begin
        assert ((select_next[1:0] & (select_next[1:0] - 2'd1)) == 2'd0);
        assert ((select_next[6:2] & (select_next[6:2] - 5'd1)) == 5'd0);
        assert (!(held[b] && bank_write));
      end
    end

    // Check the hold bound
    // The drains read a bank in at most four cycles in a row, so a held
    // write reaches the macro within four cycles. The slot table counts a
    // beat when it is granted and relies on this bound.
    logic [2:0] hold_cycles;

    always_ff @(posedge clk) begin
      if (!reset_n || !hold_pending) begin
        hold_cycles <= 3'd0;
      end else begin
        hold_cycles <= hold_cycles + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset_n) begin
        assert (!hold_pending || hold_cycles < 3'd4);
      end
    end
  end

endmodule
