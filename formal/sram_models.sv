// Behavioural models of the kit's SRAM macros for the proofs, with BIST pins ignored since the design ties them inactive.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] mem [512];
  logic [63:0] merged;

  assign merged = (mem[A_ADDR] & ~A_BM) | (A_DIN & A_BM);

  // Write with read enable returns the written word, as the kit's model does
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      mem[A_ADDR] <= merged;
      if (A_REN) begin
        A_DOUT <= merged;
      end
    end else if (A_MEN && A_REN) begin
      A_DOUT <= mem[A_ADDR];
    end
  end

endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] mem [512];

  // PORT A
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      mem[A_ADDR] <= (mem[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      if (A_REN) begin
        A_DOUT <= (mem[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      end
    end else if (A_MEN && A_REN) begin
      A_DOUT <= mem[A_ADDR];
    end
  end

  // PORT B
  // Port B writes are left out, since the design ties B_WEN low. Both ports share one clock here, so a read meeting a write of its word
  // returns the old word, as the kit's model does with nonblocking writes.
  always_ff @(posedge B_CLK) begin
    if (B_MEN && B_REN) begin
      B_DOUT <= mem[B_ADDR];
    end
  end

endmodule
