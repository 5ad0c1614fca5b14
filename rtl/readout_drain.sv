// ============================================================================
// readout_drain.sv : bank drain and register responses into the FIFO
// ============================================================================
module readout_drain (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             link_reset_in_core,
  input  logic             drain_start,
  input  logic [5:0]       drain_mask,
  input  logic [7:0]       frame_number,
  output logic             drain_busy,
  output logic [5:0]       drain_read,
  output logic [8:0]       drain_addr,
  input  logic [5:0]       drain_valid,
  input  logic [5:0][15:0] drain_data,
  input  logic             response_valid,
  input  logic [15:0]      response_header,
  input  logic [15:0]      response_data,
  output logic             response_taken,
  output logic             fifo_write,
  output logic [17:0]      fifo_wdata,
  input  logic [4:0]       fifo_space,
  output logic [15:0]      lost_frames
);
endmodule
