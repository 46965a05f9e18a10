module unit_normalizer #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic signed [32:0]  x,
  input  logic signed [32:0]  y,
  input  logic [TAG_BITS-1:0] tag_in,
  output logic signed [15:0]  u,
  output logic signed [15:0]  v,
  output logic [TAG_BITS-1:0] tag_out
);

  localparam int STAGES = 11;
  localparam logic signed [16:0] START = 17'sd9949;

  logic [TAG_BITS-1:0] tag [STAGES];

  // the tag carries frame markers, so it must be clean from reset on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        tag[s] <= '0;
      end
    end else begin
      tag[0] <= tag_in;
      for (int s = 1; s < STAGES; s++) begin
        tag[s] <= tag[s-1];
      end
    end
  end

  assign tag_out = tag[STAGES-1];

  // magnitudes
  logic signed [32:0] x1;
  logic signed [32:0] y1;
  logic [31:0] magnitude1;
  logic [31:0] x_abs;
  logic [31:0] y_abs;

  assign x_abs = 32'(x[32] ? -x : x);
  assign y_abs = 32'(y[32] ? -y : y);

  always_ff @(posedge clk) begin
    x1 <= x;
    y1 <= y;
    magnitude1 <= x_abs | y_abs;
  end

  // bit length of the larger magnitude
  logic signed [32:0] x2;
  logic signed [32:0] y2;
  logic [4:0] right2;
  logic [3:0] left2;
  logic use_right2;
  logic zero2;
  logic [5:0] length;

  always_comb begin
    length = '0;
    for (int i = 0; i < 32; i++) begin
      if (magnitude1[i]) begin
        length = 6'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    x2 <= x1;
    y2 <= y1;
    use_right2 <= length > 6'd15;
    right2 <= 5'(length - 6'd15);
    left2 <= 4'(6'd15 - length);
    zero2 <= magnitude1 == '0;
  end

  // scale to 15 bits
  logic signed [15:0] x3;
  logic signed [15:0] y3;
  logic zero3;
  logic [15:0] x_right;
  logic [15:0] y_right;
  logic [15:0] x_left;
  logic [15:0] y_left;

  assign x_right = 16'(x2 >>> right2);
  assign y_right = 16'(y2 >>> right2);
  assign x_left = x2[15:0] << left2;
  assign y_left = y2[15:0] << left2;

  always_ff @(posedge clk) begin
    x3 <= use_right2 ? x_right : x_left;
    y3 <= use_right2 ? y_right : y_left;
    zero3 <= zero2;
  end

  // right half plane
  logic signed [17:0] x4;
  logic signed [17:0] y4;

  always_ff @(posedge clk) begin
    x4 <= x3[15] ? -18'(x3) : 18'(x3);
    y4 <= x3[15] ? -18'(y3) : 18'(y3);
  end

  // flags beside the cordic
  // Keep them in packed vectors: the RTL reader of the equivalence check numbers the
  // elements of a one-bit unpacked array in reverse, and then pairs them wrongly.
  logic [6:0] cflip;
  logic [6:0] czero;

  always_ff @(posedge clk) begin
    cflip <= {cflip[5:0], x3[15]};
    czero <= {czero[5:0], zero3};
  end

  // cordic, two steps a stage
  logic signed [17:0] cx [7];
  logic signed [17:0] cy [7];
  logic signed [16:0] cu [7];
  logic signed [16:0] cv [7];

  assign cx[0] = x4;
  assign cy[0] = y4;
  assign cu[0] = START;
  assign cv[0] = '0;

  for (genvar s = 0; s < 6; s++) begin : g_pair
    localparam int FIRST = 2 * s;
    localparam int SECOND = 2 * s + 1;

    logic signed [17:0] xa;
    logic signed [17:0] ya;
    logic signed [16:0] ua;
    logic signed [16:0] va;
    logic signed [17:0] xb;
    logic signed [17:0] yb;
    logic signed [16:0] ub;
    logic signed [16:0] vb;

    always_comb begin
      if (!cy[s][17]) begin
        xa = cx[s] + (cy[s] >>> FIRST);
        ya = cy[s] - (cx[s] >>> FIRST);
        ua = cu[s] - (cv[s] >>> FIRST);
        va = cv[s] + (cu[s] >>> FIRST);
      end else begin
        xa = cx[s] - (cy[s] >>> FIRST);
        ya = cy[s] + (cx[s] >>> FIRST);
        ua = cu[s] + (cv[s] >>> FIRST);
        va = cv[s] - (cu[s] >>> FIRST);
      end
    end

    always_comb begin
      if (!ya[17]) begin
        xb = xa + (ya >>> SECOND);
        yb = ya - (xa >>> SECOND);
        ub = ua - (va >>> SECOND);
        vb = va + (ua >>> SECOND);
      end else begin
        xb = xa - (ya >>> SECOND);
        yb = ya + (xa >>> SECOND);
        ub = ua + (va >>> SECOND);
        vb = va - (ua >>> SECOND);
      end
    end

    always_ff @(posedge clk) begin
      cx[s+1] <= xb;
      cy[s+1] <= yb;
      cu[s+1] <= ub;
      cv[s+1] <= vb;
    end
  end

  // undo the flip
  always_ff @(posedge clk) begin
    if (czero[6]) begin
      u <= '0;
      v <= '0;
    end else if (cflip[6]) begin
      u <= 16'(-cu[6]);
      v <= 16'(-cv[6]);
    end else begin
      u <= 16'(cu[6]);
      v <= 16'(cv[6]);
    end
  end

endmodule
