// ============================================================================
// erding_tdc_model.sv : behavioural simulation view of the converter
// ============================================================================
module erding_tdc (
  input  logic        clk,
  input  logic [11:0] hit,
  input  logic        start,
  input  logic [3:0]  select,
  output logic [5:0]  code,
  output logic [2:0]  age,
  output logic        done
);

  // --------------------------------------------------------------------------
  // last rising edge of every hit input
  // --------------------------------------------------------------------------
  realtime     hit_time [12];
  logic [11:0] hit_seen;
  logic [11:0] hit_last;

  initial begin
    for (int i = 0; i < 12; i++) begin
      hit_time[i] = 0.0;
    end
    hit_seen = 12'd0;
    hit_last = 12'd0;
  end

  always @(hit) begin
    for (int i = 0; i < 12; i++) begin
      if (hit[i] === 1'b1 && hit_last[i] !== 1'b1) begin
        hit_time[i] = $realtime;
        hit_seen[i] = 1'b1;
      end
    end
    hit_last = hit;
  end

  // --------------------------------------------------------------------------
  // clock edges, newest first
  // --------------------------------------------------------------------------
  // Eight edges bound the six cycles that an edge is held, and the period
  // of each cycle is taken from its own two edges.
  realtime edge_time [8];
  int      edges_seen;

  initial begin
    for (int j = 0; j < 8; j++) begin
      edge_time[j] = 0.0;
    end
    edges_seen = 0;
  end

  // --------------------------------------------------------------------------
  // conversion at the start edge
  // --------------------------------------------------------------------------
  logic [3:0]      pipe_valid;
  logic [3:0][5:0] pipe_code;
  logic [3:0][2:0] pipe_age;

  initial begin
    pipe_valid = 4'd0;
    pipe_code  = '0;
    pipe_age   = '0;
    done       = 1'b0;
    code       = 6'd0;
    age        = 3'd0;
  end

  always @(posedge clk) begin
    logic    sampled;
    logic [5:0] new_code;
    logic [2:0] new_age;
    realtime edge_at;
    realtime period;
    int      position;

    for (int j = 7; j > 0; j--) begin
      edge_time[j] = edge_time[j-1];
    end
    edge_time[0] = $realtime;
    if (edges_seen < 8) begin
      edges_seen = edges_seen + 1;
    end

    // An edge belongs to the first clock edge at or after it, and its age
    // counts the cycles from that clock edge to the start edge.
    sampled  = (start === 1'b1);
    new_code = 6'd0;
    new_age  = 3'd7;
    if (sampled && select < 4'd12 && hit_seen[select]) begin
      edge_at = hit_time[select];
      for (int j = 0; j <= 6; j++) begin
        if (j + 1 < edges_seen && edge_at <= edge_time[j] && edge_at > edge_time[j+1]) begin
          period   = edge_time[j] - edge_time[j+1];
          position = int'($floor(64.0 * (edge_at - edge_time[j+1]) / period));
          if (position > 63) begin
            position = 63;
          end
          new_code = 6'(position);
          new_age  = 3'(j);
        end
      end
    end

    // result four edges after the start, held for one cycle
    done       <= pipe_valid[3];
    code       <= pipe_valid[3] ? pipe_code[3] : 6'd0;
    age        <= pipe_valid[3] ? pipe_age[3] : 3'd0;
    pipe_valid <= {pipe_valid[2:0], sampled};
    pipe_code  <= {pipe_code[2:0], new_code};
    pipe_age   <= {pipe_age[2:0], new_age};
  end

  // --------------------------------------------------------------------------
  // clock pin for the bench
  // --------------------------------------------------------------------------
  // The edges are counted by converter number, which the model reads from
  // its instance path (g_tdc[k]), in the RTL and in the netlists alike.
`ifdef LRC_MODEL_PKG
  int place;

  initial begin
    place = lrc_model_pkg::index_after($sformatf("%m"), "g_tdc[");
    if (place >= lrc_model_pkg::NUM_CONVERTERS) place = -1;
    if (place >= 0) lrc_model_pkg::converter_models[place]++;
  end

  always @(posedge clk) if (place >= 0) lrc_model_pkg::converter_clock_rises[place]++;
`endif

endmodule
