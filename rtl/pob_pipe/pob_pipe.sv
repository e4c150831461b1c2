module pob_pipe #(
  parameter int          W       = 1,
  parameter int          DEPTH   = 1,
  parameter bit          RST     = 1'b0,
  parameter logic [W-1:0] RST_VAL = '0
) (
  input  logic         clk,
  input  logic         rst,     // synchronous, high active; read only when RST is 1
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);
  if (DEPTH == 0) begin : g_wire
    assign q = d;
    logic unused_pipe;
    assign unused_pipe = clk ^ rst;
  end else begin : g_reg
    logic [W-1:0] st [DEPTH];
    always_ff @(posedge clk) begin
      if (RST && rst) begin
        for (int i = 0; i < DEPTH; i++) st[i] <= RST_VAL;
      end else begin
        st[0] <= d;
        for (int i = 1; i < DEPTH; i++) st[i] <= st[i-1];
      end
    end
    assign q = st[DEPTH-1];
    if (!RST) begin : g_norst
      logic unused_pipe;
      assign unused_pipe = rst;
    end
  end
endmodule
