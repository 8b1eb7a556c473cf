// Core-domain registers behind the ring node. Each access is answered in the cycle after its request,
// and a write takes effect at the same edge as the answer.
module prd_register_file (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               core_request,
  input  logic               core_write,
  input  logic [7:0]         core_address,
  input  logic [31:0]        core_write_data,
  output logic               core_response,
  output logic [31:0]        core_read_data,
  output logic               core_error,
  output logic               arm_request,
  input  logic               running,
  input  logic               arm_refused_event,
  input  logic               input_error_event,
  input  logic               timeout_event,
  input  logic               detection_dropped_event,
  input  logic [15:0]        root_interval,
  input  logic [4:0]         repetition_roots,
  output logic [4:0]         cfg_roots,
  output logic [3:0]         cfg_repetitions,
  output logic [4:0]         cfg_windows,
  output logic [7:0]         cfg_ncs,
  output logic [12:0]        cfg_symbol_cycles,
  output logic [7:0]         cfg_noise_clip,
  output logic [15:0]        cfg_entry_factor,
  output logic [15:0][7:0]   cfg_root_index,
  output logic [15:0][7:0]   cfg_root_inverse,
  output logic [11:0][15:0]  cfg_accept_factor,
  output logic [11:0][15:0]  cfg_drop_factor
);

  localparam logic [31:0] BLOCK_ID = 32'h4750_0100;

  // reset values, last entry first: root index u = i + 1 and its inverse modulo 139
  localparam logic [15:0][7:0] ROOT_INVERSE_RESET = {
    8'd113, 8'd102, 8'd10, 8'd107, 8'd58, 8'd38, 8'd14, 8'd31,
    8'd87, 8'd20, 8'd116, 8'd28, 8'd35, 8'd93, 8'd70, 8'd1
  };
  localparam logic [11:0][15:0] ACCEPT_RESET = {
    16'h040, 16'h040, 16'h044, 16'h048, 16'h04C, 16'h050,
    16'h058, 16'h060, 16'h068, 16'h080, 16'h0C0, 16'h200
  };
  localparam logic [11:0][15:0] DROP_RESET = {
    16'h030, 16'h02A, 16'h028, 16'h026, 16'h024, 16'h022,
    16'h020, 16'h01E, 16'h01C, 16'h01A, 16'h018, 16'h018
  };

  logic [15:0][15:0] accept_view;
  logic [15:0][15:0] drop_view;
  logic [31:0] read_value;
  logic        mapped;
  logic        write_access;
  logic        status_clear_write;
  logic        dropped_clear;
  logic        status_arm_refused;
  logic        status_input_error;
  logic        status_report_dropped;
  logic        status_timeout;
  logic [15:0] dropped_count;
  logic        config_enable;
  logic        config_clk;

  // factor tables padded to 16 entries for the read mux
  assign accept_view = {64'd0, cfg_accept_factor};
  assign drop_view = {64'd0, cfg_drop_factor};

  // read decode
  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    case (core_address) inside
      8'h00: read_value = BLOCK_ID;
      8'h01: read_value = '0;
      8'h02: read_value = {27'd0, status_timeout, status_report_dropped, status_input_error, status_arm_refused, running};
      8'h03: read_value = {16'd0, dropped_count};
      8'h04: read_value = {27'd0, cfg_roots};
      8'h05: read_value = {28'd0, cfg_repetitions};
      8'h06: read_value = {27'd0, cfg_windows};
      8'h07: read_value = {24'd0, cfg_ncs};
      8'h08: read_value = {19'd0, cfg_symbol_cycles};
      8'h09: read_value = {24'd0, cfg_noise_clip};
      8'h0A: read_value = {16'd0, cfg_entry_factor};
      [8'h10:8'h1F]: read_value = {16'd0, cfg_root_inverse[core_address[3:0]], cfg_root_index[core_address[3:0]]};
      [8'h20:8'h2B]: read_value = {16'd0, accept_view[core_address[3:0]]};
      [8'h30:8'h3B]: read_value = {16'd0, drop_view[core_address[3:0]]};
      8'h40: read_value = {16'd0, root_interval};
      8'h41: read_value = {27'd0, repetition_roots};
      default: mapped = 1'b0;
    endcase
  end

  assign write_access = core_request & core_write & mapped;
  assign status_clear_write = write_access & (core_address == 8'h02);
  assign dropped_clear = write_access & (core_address == 8'h03);

  // answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_response <= 1'b0;
      core_read_data <= '0;
      core_error <= 1'b0;
      arm_request <= 1'b0;
    end else begin
      core_response <= core_request;
      core_read_data <= (core_request & ~core_write & mapped) ? read_value : '0;
      core_error <= core_request & ~mapped;
      arm_request <= write_access & (core_address == 8'h01) & core_write_data[0];
    end
  end

  // sticky status, a hardware set wins over a clearing write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_arm_refused <= 1'b0;
      status_input_error <= 1'b0;
      status_report_dropped <= 1'b0;
      status_timeout <= 1'b0;
    end else begin
      status_arm_refused <= arm_refused_event | (status_arm_refused & ~(status_clear_write & core_write_data[1]));
      status_input_error <= input_error_event | (status_input_error & ~(status_clear_write & core_write_data[2]));
      status_report_dropped <= detection_dropped_event | (status_report_dropped & ~(status_clear_write & core_write_data[3]));
      status_timeout <= timeout_event | (status_timeout & ~(status_clear_write & core_write_data[4]));
    end
  end

  // drop count, a drop wins over a clearing write in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else if (detection_dropped_event) begin
      if (dropped_count != 16'hFFFF) begin
        dropped_count <= dropped_count + 16'd1;
      end
    end else if (dropped_clear) begin
      dropped_count <= '0;
    end
  end

  // configuration clock
  // The gate opens on every write request, whatever its address, because a full decode would lengthen the path from
  // the ring node's address register, already the worst setup path of the top. The decode below still picks the
  // register. The ring node holds core_write from before the request rises, so the enable never follows it alone.
  assign config_enable = core_request & core_write;

  prd_clock_gate u_config_gate (
    .clk        (clk),
    .enable     (config_enable),
    .test_enable(test_mode),
    .gated_clk  (config_clk)
  );

  // occasion configuration
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_roots <= 5'd16;
      cfg_repetitions <= 4'd12;
      cfg_windows <= 5'd4;
      cfg_ncs <= 8'd34;
      cfg_symbol_cycles <= 13'd4608;
      cfg_noise_clip <= 8'd32;
      cfg_entry_factor <= 16'h0030;
    end else if (write_access) begin
      case (core_address)
        8'h04: cfg_roots <= core_write_data[4:0];
        8'h05: cfg_repetitions <= core_write_data[3:0];
        8'h06: cfg_windows <= core_write_data[4:0];
        8'h07: cfg_ncs <= core_write_data[7:0];
        8'h08: cfg_symbol_cycles <= core_write_data[12:0];
        8'h09: cfg_noise_clip <= core_write_data[7:0];
        8'h0A: cfg_entry_factor <= core_write_data[15:0];
        default: ;
      endcase
    end
  end

  // root table
  for (genvar i = 0; i < 16; i++) begin : g_root
    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_root_index[i] <= 8'(i + 1);
        cfg_root_inverse[i] <= ROOT_INVERSE_RESET[i];
      end else if (write_access && core_address == 8'(8'h10 + i)) begin
        cfg_root_index[i] <= core_write_data[7:0];
        cfg_root_inverse[i] <= core_write_data[15:8];
      end
    end
  end

  // per-repetition factors
  for (genvar k = 0; k < 12; k++) begin : g_factor
    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_accept_factor[k] <= ACCEPT_RESET[k];
      end else if (write_access && core_address == 8'(8'h20 + k)) begin
        cfg_accept_factor[k] <= core_write_data[15:0];
      end
    end

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_drop_factor[k] <= DROP_RESET[k];
      end else if (write_access && core_address == 8'(8'h30 + k)) begin
        cfg_drop_factor[k] <= core_write_data[15:0];
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) core_request |=> !core_request)
    else $error("register request held for more than one cycle");

  // configuration gate
  assert property (@(posedge config_clk) disable iff (!rst_n || test_mode) core_request && core_write)
    else $error("configuration clocked in a cycle without a write request");
  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
                   !(core_request && core_write) |=> $stable({cfg_roots, cfg_repetitions, cfg_windows, cfg_ncs,
                                                              cfg_symbol_cycles, cfg_noise_clip, cfg_entry_factor,
                                                              cfg_root_index, cfg_root_inverse,
                                                              cfg_accept_factor, cfg_drop_factor}))
    else $error("configuration changed without a write request");

endmodule
