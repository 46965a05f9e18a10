module gcc_write_queue #(
  parameter int WIDTH = 27,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push_first,
  input  logic [WIDTH-1:0] first,
  input  logic             push_second,
  input  logic [WIDTH-1:0] second,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_entry,
  output logic             empty
);

  localparam int POINTER = $clog2(DEPTH);

  logic [WIDTH-1:0] slot [DEPTH];
  logic [POINTER-1:0] head;
  logic [POINTER-1:0] tail;
  logic [POINTER:0] stored;
  logic [POINTER:0] stored_next;
  logic pop;
  logic [POINTER-1:0] second_slot;

  assign pop = stored != '0;
  assign stored_next = stored + (POINTER+1)'(push_first) + (POINTER+1)'(push_second) - (POINTER+1)'(pop);
  assign second_slot = push_first ? tail + 1'b1 : tail;

  always_ff @(posedge clk) begin
    if (push_first) begin
      slot[tail] <= first;
    end
    if (push_second) begin
      slot[second_slot] <= second;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      stored <= '0;
      out_valid <= 1'b0;
    end else begin
      head <= head + POINTER'(pop);
      tail <= tail + POINTER'(push_first) + POINTER'(push_second);
      stored <= stored_next;
      out_valid <= pop;

      // a lost lag write would corrupt the grid search without any other sign
      assert (stored_next <= (POINTER+1)'(DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    out_entry <= slot[head];
  end

  assign empty = !pop && !out_valid;

endmodule
