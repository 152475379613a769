module quarry_config_bridge (
  input  logic             cfg_clk,
  input  logic             cfg_reset,
  input  logic             core_clk,
  input  logic             core_reset,

  // register block side, cfg_clk
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [2:0]       access_slice,
  input  logic [5:0]       access_word,
  input  logic [31:0]      access_write_data,
  input  logic [3:0]       access_strobe,
  output logic             access_done,
  output logic             access_error,
  output logic [31:0]      access_read_data,
  output logic             core_reset_seen,

  // configuration bus, one spine stage per column
  output logic [7:0]       config_valid,
  output logic [3:0]       config_write,
  output logic [3:0][7:0]  config_address,
  output logic [3:0][31:0] config_write_data,
  output logic [3:0][3:0]  config_strobe,
  input  logic [7:0]       status_valid,
  input  logic [7:0]       status_error,
  input  logic [7:0][31:0] status_read_data
);

  logic             request;
  logic             send;
  logic             sent;
  logic             request_seen;
  logic             request_event;
  logic             core_busy;
  logic             response_first;
  logic             response_pulse;
  logic             response_error;
  logic [31:0]      response_data;
  logic [3:1]       travel;
  logic [3:1][2:0]  target;
  logic [3:0][5:0]  word_stage;
  logic [3:0]       return_valid;
  logic [3:0]       return_error;
  logic [3:0][31:0] return_data;

  // cfg side: one access at a time, and none while an older one is still on the spine
  always_ff @(posedge cfg_clk) begin
    core_reset_seen <= core_reset;
  end

  assign send = access_valid && !sent && !core_reset_seen && !core_busy;
  assign access_done = access_valid && (core_reset_seen || (sent && response_pulse));
  assign access_error = core_reset_seen || response_error;
  assign access_read_data = response_data;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      request <= 1'b0;
      sent <= 1'b0;
    end else begin
      request <= send;
      if (access_done) begin
        sent <= 1'b0;
      end else if (send) begin
        sent <= 1'b1;
      end
    end
  end

  // core side: the request lasts two core_clk cycles
  assign request_event = request && !request_seen;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request_seen <= 1'b0;
      core_busy <= 1'b0;
    end else begin
      request_seen <= request;
      if (request_event) begin
        core_busy <= 1'b1;
      end else if (return_valid[3]) begin
        core_busy <= 1'b0;
      end
    end
  end

  // access travels west, one column per cycle
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      config_valid[3] <= 1'b0;
      config_valid[7] <= 1'b0;
      travel[3] <= 1'b0;
    end else begin
      config_valid[3] <= request_event && access_slice == 3'd3;
      config_valid[7] <= request_event && access_slice == 3'd7;
      travel[3] <= request_event;
    end
    for (int c = 0; c < 3; c++) begin
      if (core_reset) begin
        config_valid[c] <= 1'b0;
        config_valid[c + 4] <= 1'b0;
      end else begin
        config_valid[c] <= travel[c + 1] && target[c + 1] == 3'(c);
        config_valid[c + 4] <= travel[c + 1] && target[c + 1] == 3'(c + 4);
      end
    end
    for (int c = 1; c < 3; c++) begin
      if (core_reset) begin
        travel[c] <= 1'b0;
      end else begin
        travel[c] <= travel[c + 1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    config_write[3] <= access_write;
    word_stage[3] <= access_word;
    config_write_data[3] <= access_write_data;
    config_strobe[3] <= access_strobe;
    target[3] <= access_slice;
    config_write[2:0] <= config_write[3:1];
    word_stage[2:0] <= word_stage[3:1];
    config_write_data[2:0] <= config_write_data[3:1];
    config_strobe[2:0] <= config_strobe[3:1];
    target[2:1] <= target[3:2];
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      config_address[c] = {word_stage[c], 2'b00};
    end
  end

  // answers travel east, merged by OR since one access is outstanding
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (core_reset) begin
        return_valid[c] <= 1'b0;
        return_error[c] <= 1'b0;
      end else if (c == 0) begin
        return_valid[c] <= status_valid[c] || status_valid[c + 4];
        return_error[c] <= (status_valid[c] && status_error[c]) || (status_valid[c + 4] && status_error[c + 4]);
      end else begin
        return_valid[c] <= return_valid[c - 1] || status_valid[c] || status_valid[c + 4];
        return_error[c] <= return_error[c - 1] || (status_valid[c] && status_error[c]) || (status_valid[c + 4] && status_error[c + 4]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (c == 0) begin
        return_data[c] <= ({32{status_valid[c]}} & status_read_data[c]) | ({32{status_valid[c + 4]}} & status_read_data[c + 4]);
      end else begin
        return_data[c] <= ({32{return_valid[c - 1]}} & return_data[c - 1]) | ({32{status_valid[c]}} & status_read_data[c]) | ({32{status_valid[c + 4]}} & status_read_data[c + 4]);
      end
    end
  end

  // answer held for the cfg side, flagged for two core_clk cycles so cfg_clk samples it once
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      response_first <= 1'b0;
      response_pulse <= 1'b0;
    end else begin
      response_first <= return_valid[3];
      response_pulse <= return_valid[3] || response_first;
    end
  end

  always_ff @(posedge core_clk) begin
    if (return_valid[3]) begin
      response_error <= return_error[3];
      response_data <= return_data[3];
    end
  end

  // an answer always belongs to an access
  assert property (@(posedge core_clk) disable iff (core_reset) !return_valid[3] || core_busy);

  // one access on the spine
  assert property (@(posedge core_clk) disable iff (core_reset) !request_event || !core_busy);

endmodule
