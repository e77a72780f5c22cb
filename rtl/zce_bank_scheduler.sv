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
  output logic [4:0]             write_taken,
  output logic [4:0]             write_accepted,
  output logic [3:0]             write_stray,
  output logic [4:0]             write_grant,

  input  logic [1:0]             read_valid,
  input  logic [7:0]             read_bank,
  output logic [1:0]             read_grant,

  output logic [7*NUM_BANKS-1:0] bank_select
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

  // Grant writers
  for (genvar writer = 0; writer < WRITERS; writer++) begin : gen_grant
    logic read_conflict;
    logic [WRITERS-1:0] writer_conflict;

    assign read_conflict = (read_valid[0] & (read_bank[3:0] == bank[writer]))
                         | (read_grant[1] & (read_bank[7:4] == bank[writer]));

    for (genvar other = 0; other < WRITERS; other++) begin : gen_other
      if (other == writer) begin : gen_self
        assign writer_conflict[other] = 1'b0;
      end else begin : gen_pair
        assign writer_conflict[other] = request[other]
                                      & (bank[other] == bank[writer])
                                      & goes_before(first_writer, other, writer);
      end
    end

    assign write_grant[writer] = request[writer] & !read_conflict & !(|writer_conflict);
  end

  assign write_stray = stray[3:0];
  assign write_accepted = write_grant | protection;
  assign write_taken = write_grant | protection | stray;

  // Register bank selects
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    logic [6:0] select_next;
    logic [6:0] select;

    assign select_next[0] = read_grant[0] & (read_bank[3:0] == 4'(b));
    assign select_next[1] = read_grant[1] & (read_bank[7:4] == 4'(b));
    for (genvar writer = 0; writer < WRITERS; writer++) begin : gen_writer
      assign select_next[2+writer] = write_grant[writer] & (bank[writer] == 4'(b));
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        select <= 7'd0;
      end else begin
        select <= select_next;
      end
    end

    assign bank_select[7*b +: 7] = select;

    // Check one access a bank
    always_ff @(posedge clk) begin
      if (reset_n) begin
        assert ((select_next & (select_next - 7'd1)) == 7'd0);
      end
    end
  end

endmodule
