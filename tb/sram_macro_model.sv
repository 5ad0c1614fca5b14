// ============================================================================
// sram_macro_model.sv : two-port SRAM macro model with injected faults
// ============================================================================
module RM_IHPSG13_2P_512x16_c2_bm_bist (
  A_CLK,
  A_MEN,
  A_WEN,
  A_REN,
  A_ADDR,
  A_DIN,
  A_DLY,
  A_DOUT,
  A_BM,
  A_BIST_CLK,
  A_BIST_EN,
  A_BIST_MEN,
  A_BIST_WEN,
  A_BIST_REN,
  A_BIST_ADDR,
  A_BIST_DIN,
  A_BIST_BM,
  B_CLK,
  B_MEN,
  B_WEN,
  B_REN,
  B_ADDR,
  B_DIN,
  B_DLY,
  B_DOUT,
  B_BM,
  B_BIST_CLK,
  B_BIST_EN,
  B_BIST_MEN,
  B_BIST_WEN,
  B_BIST_REN,
  B_BIST_ADDR,
  B_BIST_DIN,
  B_BIST_BM
);

  input         A_CLK;
  input         A_MEN;
  input         A_WEN;
  input         A_REN;
  input  [8:0]  A_ADDR;
  input  [15:0] A_DIN;
  input         A_DLY;
  output [15:0] A_DOUT;
  input  [15:0] A_BM;
  input         A_BIST_CLK;
  input         A_BIST_EN;
  input         A_BIST_MEN;
  input         A_BIST_WEN;
  input         A_BIST_REN;
  input  [8:0]  A_BIST_ADDR;
  input  [15:0] A_BIST_DIN;
  input  [15:0] A_BIST_BM;
  input         B_CLK;
  input         B_MEN;
  input         B_WEN;
  input         B_REN;
  input  [8:0]  B_ADDR;
  input  [15:0] B_DIN;
  input         B_DLY;
  output [15:0] B_DOUT;
  input  [15:0] B_BM;
  input         B_BIST_CLK;
  input         B_BIST_EN;
  input         B_BIST_MEN;
  input         B_BIST_WEN;
  input         B_BIST_REN;
  input  [8:0]  B_BIST_ADDR;
  input  [15:0] B_BIST_DIN;
  input  [15:0] B_BIST_BM;

  // --------------------------------------------------------------------------
  // own place among the twelve macros
  // --------------------------------------------------------------------------
  // The fault list names a macro by group * 2 + macro, which the model reads
  // from its instance path (g_bank[group].g_macro[macro]).
  int place;

  initial begin
    string path;
    int    group;
    int    macro;
    path  = $sformatf("%m");
    group = lrc_model_pkg::index_after(path, "g_bank[");
    macro = lrc_model_pkg::index_after(path, "g_macro[");
    place = (group < 0 || macro < 0) ? -1 : group * 2 + macro;
    if (place >= 0 && place < lrc_model_pkg::NUM_MACROS) lrc_model_pkg::sram_models[place]++;
  end

  // --------------------------------------------------------------------------
  // clock pins for the bench
  // --------------------------------------------------------------------------
  wire counted = (place >= 0 && place < lrc_model_pkg::NUM_MACROS);

  always @(posedge A_CLK) if (counted) lrc_model_pkg::sram_clock_rises[place][0]++;
  always @(posedge B_CLK) if (counted) lrc_model_pkg::sram_clock_rises[place][1]++;
  always @(posedge A_BIST_CLK) if (counted) lrc_model_pkg::sram_clock_rises[place][2]++;
  always @(posedge B_BIST_CLK) if (counted) lrc_model_pkg::sram_clock_rises[place][3]++;
  always @(posedge A_BIST_EN) if (counted) lrc_model_pkg::sram_bist_enable_rises[place]++;
  always @(negedge A_BIST_EN) if (counted) lrc_model_pkg::sram_bist_enable_falls[place]++;

  // --------------------------------------------------------------------------
  // read data as the faults leave it
  // --------------------------------------------------------------------------
  function automatic logic [15:0] as_read(logic [15:0] word, int port, logic [8:0] address);
    logic [15:0] result;
    result = word;
    foreach (lrc_model_pkg::sram_faults[i]) begin
      if (lrc_model_pkg::sram_faults[i].macro == place) begin
        if (lrc_model_pkg::sram_faults[i].port == port || (lrc_model_pkg::sram_faults[i].port < 0 && lrc_model_pkg::sram_faults[i].address == int'(address))) begin
          result[lrc_model_pkg::sram_faults[i].bit_index] = lrc_model_pkg::sram_faults[i].value;
        end
      end
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // BIST multiplexers
  // --------------------------------------------------------------------------
  wire [8:0]  a_addr  = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
  wire [15:0] a_din   = (A_BIST_EN == 1'b1) ? A_BIST_DIN : A_DIN;
  wire [15:0] a_bm    = (A_BIST_EN == 1'b1) ? A_BIST_BM : A_BM;
  wire        a_men   = (A_BIST_EN == 1'b1) ? A_BIST_MEN : A_MEN;
  wire        a_wen   = (A_BIST_EN == 1'b1) ? A_BIST_WEN : A_WEN;
  wire        a_ren   = (A_BIST_EN == 1'b1) ? A_BIST_REN : A_REN;
  wire        a_clock = (A_BIST_EN == 1'b1) ? A_BIST_CLK : A_CLK;

  wire [8:0]  b_addr  = (B_BIST_EN == 1'b1) ? B_BIST_ADDR : B_ADDR;
  wire [15:0] b_din   = (B_BIST_EN == 1'b1) ? B_BIST_DIN : B_DIN;
  wire [15:0] b_bm    = (B_BIST_EN == 1'b1) ? B_BIST_BM : B_BM;
  wire        b_men   = (B_BIST_EN == 1'b1) ? B_BIST_MEN : B_MEN;
  wire        b_wen   = (B_BIST_EN == 1'b1) ? B_BIST_WEN : B_WEN;
  wire        b_ren   = (B_BIST_EN == 1'b1) ? B_BIST_REN : B_REN;
  wire        b_clock = (B_BIST_EN == 1'b1) ? B_BIST_CLK : B_CLK;

  // --------------------------------------------------------------------------
  // array and ports
  // --------------------------------------------------------------------------
  // As in the kit's functional model, read data changes at the clock edge
  // that samples the read, and a write with the read enable also high reads
  // the word it writes.
  reg [15:0] memory [0:511];
  reg [15:0] a_data;
  reg [15:0] b_data;

  always @(posedge a_clock) begin
    if (a_men == 1'b1 && a_wen == 1'b1) begin
      memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
      if (a_ren == 1'b1) begin
        a_data <= as_read((memory[a_addr] & ~a_bm) | (a_din & a_bm), 0, a_addr);
      end
    end else if (a_men == 1'b1 && a_ren == 1'b1) begin
      a_data <= as_read(memory[a_addr], 0, a_addr);
    end
  end

  always @(posedge b_clock) begin
    if (b_men == 1'b1 && b_wen == 1'b1) begin
      memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
      if (b_ren == 1'b1) begin
        b_data <= as_read((memory[b_addr] & ~b_bm) | (b_din & b_bm), 1, b_addr);
      end
    end else if (b_men == 1'b1 && b_ren == 1'b1) begin
      b_data <= as_read(memory[b_addr], 1, b_addr);
    end
  end

  assign A_DOUT = a_data;
  assign B_DOUT = b_data;

endmodule
