// ---------------------------------------------------------------------------
// dse_apb_regs.sv  APB4 slave, core handshake and registers
// ---------------------------------------------------------------------------
module dse_apb_regs (
  // APB side
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        ctl_enable,
  output logic [1:0]  ctl_power_policy,
  output logic [23:0] ctl_idle_timeout,
  output logic [27:0] ctl_page_base,
  output logic [27:0] ctl_rule_base,
  output logic        cmd_rule_load,
  input  logic        sts_ready,
  input  logic        sts_rule_busy,
  input  logic        sts_rules_valid,
  input  logic [7:0]  sts_rule_gen,
  input  logic [3:0]  sts_lane_busy,
  input  logic        seq_lanes_on,
  input  logic        evt_power_fault,
  input  logic        evt_rule_done,
  input  logic        evt_flow_lost,
  input  logic        evt_axi_error
);

  // -------------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------------
  localparam logic [9:0]  ADDR_ID           = 10'h000;
  localparam logic [9:0]  ADDR_CONTROL      = 10'h001;
  localparam logic [9:0]  ADDR_COMMAND      = 10'h002;
  localparam logic [9:0]  ADDR_STATUS       = 10'h003;
  localparam logic [9:0]  ADDR_IRQ_STATUS   = 10'h004;
  localparam logic [9:0]  ADDR_IRQ_ENABLE   = 10'h005;
  localparam logic [9:0]  ADDR_PAGE_BASE_LO = 10'h006;
  localparam logic [9:0]  ADDR_PAGE_BASE_HI = 10'h007;
  localparam logic [9:0]  ADDR_RULE_BASE_LO = 10'h008;
  localparam logic [9:0]  ADDR_RULE_BASE_HI = 10'h009;
  localparam logic [9:0]  ADDR_IDLE_TIMEOUT = 10'h00A;

  localparam logic [31:0] ID_VALUE          = 32'h4453_4501;
  localparam logic [23:0] IDLE_TIMEOUT_INIT = 24'h01_0000;

  typedef enum logic [2:0] {
    P_IDLE   = 3'd0,
    P_LAUNCH = 3'd1,
    P_WAIT   = 3'd2,
    P_DONE   = 3'd3,
    P_GAP    = 3'd4
  } apb_state_t;

  // APB side
  logic               psel_q;
  logic               pwrite_q;
  logic [9:0]         paddr_q;
  logic [31:0]        pwdata_q;
  logic [3:0]         pstrb_q;
  logic               privileged_q;
  apb_state_t         apb_state_q;
  logic               request_q;
  logic               bundle_write_q;
  logic [9:0]         bundle_address_q;
  logic [31:0]        bundle_data_q;
  logic [3:0]         bundle_strobe_q;
  logic               bundle_privileged_q;
  logic               acknowledge_apb;
  logic               core_up_apb;
  logic               irq_apb;
  logic               pready_q;

  // Core side
  logic               request_core;
  logic               acknowledge_q;
  logic               armed_q;
  logic               core_up_q;
  logic [31:0]        read_data_q;
  logic               error_q;
  logic               access_q;
  logic               accepted;
  logic               mapped;
  logic               read_only;
  logic               write_ok;
  logic [31:0]        write_mask;
  logic [31:0]        read_value;
  logic [3:0]         irq_status_q;
  logic [3:0]         irq_enable_q;
  logic [3:0]         irq_event;
  logic               irq_core_q;

  // =========================================================================
  // APB side (pclk)
  // =========================================================================

  // Input registers
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      psel_q <= 1'b0;
    end else begin
      psel_q <= apb_psel;
    end
  end

  always_ff @(posedge pclk) begin
    pwrite_q     <= apb_pwrite;
    paddr_q      <= apb_paddr[11:2];
    pwdata_q     <= apb_pwdata;
    pstrb_q      <= apb_pstrb;
    privileged_q <= apb_pprot[0];
  end

  // Core handshake and status
  dse_sync u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_apb)
  );

  dse_sync u_core_up_sync (
    .clk      (pclk),
    .data_in  (core_up_q),
    .data_out (core_up_apb)
  );

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_state_q <= P_IDLE;
      request_q   <= 1'b0;
      pready_q    <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      case (apb_state_q)
        // A transfer is taken in either phase, so that one begun during the
        // release of the APB reset is still served
        P_IDLE: begin
          if (psel_q) begin
            apb_state_q <= P_LAUNCH;
          end
        end
        // A core in reset refuses at once; otherwise the previous handshake
        // must be over before the next request
        P_LAUNCH: begin
          if (!core_up_apb) begin
            apb_state_q <= P_DONE;
            pready_q    <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end else if (!acknowledge_apb) begin
            apb_state_q <= P_WAIT;
            request_q   <= 1'b1;
          end
        end
        P_WAIT: begin
          if (!core_up_apb) begin
            apb_state_q <= P_DONE;
            request_q   <= 1'b0;
            pready_q    <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end else if (acknowledge_apb) begin
            apb_state_q <= P_DONE;
            request_q   <= 1'b0;
            pready_q    <= 1'b1;
            apb_pslverr <= error_q;
            apb_prdata  <= read_data_q;
          end
        end
        // The input registers still hold the completed transfer for a cycle
        P_DONE: begin
          apb_state_q <= P_GAP;
          pready_q    <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata  <= '0;
        end
        default: begin
          apb_state_q <= P_IDLE;
        end
      endcase
    end
  end

  // Ready drops as soon as the APB reset asserts
  assign apb_pready = pready_q && apb_rst_n;

  // Request bundle, held while the request is high
  always_ff @(posedge pclk) begin
    if (apb_state_q == P_IDLE && psel_q) begin
      bundle_write_q      <= pwrite_q;
      bundle_address_q    <= paddr_q;
      bundle_data_q       <= pwdata_q;
      bundle_strobe_q     <= pstrb_q;
      bundle_privileged_q <= privileged_q;
    end
  end

  // Interrupt
  dse_sync u_irq_sync (
    .clk      (pclk),
    .data_in  (irq_core_q),
    .data_out (irq_apb)
  );

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_apb;
    end
  end

  // =========================================================================
  // Core side (clk)
  // =========================================================================

  dse_sync u_request_sync (
    .clk      (clk),
    .data_in  (request_q),
    .data_out (request_core)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up_q <= 1'b0;
    end else begin
      core_up_q <= 1'b1;
    end
  end

  // A request still high from before a core reset is answered with an error
  // and no effect, because its APB transfer may already have been refused.
  // The access itself waits a cycle, so that the synchronizer output has no
  // wide fan-out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q       <= 1'b0;
      access_q      <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      access_q <= request_core && !acknowledge_q && !access_q;
      if (!request_core) begin
        armed_q       <= 1'b1;
        acknowledge_q <= 1'b0;
      end else if (access_q) begin
        acknowledge_q <= 1'b1;
      end
    end
  end

  assign accepted = access_q && armed_q;

  // Decode
  always_comb begin
    mapped    = (bundle_address_q <= ADDR_IDLE_TIMEOUT);
    read_only = (bundle_address_q == ADDR_ID || bundle_address_q == ADDR_STATUS);
    write_ok  = accepted && bundle_write_q && bundle_privileged_q && mapped && !read_only;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      write_mask[8*byte_index +: 8] = {8{bundle_strobe_q[byte_index]}};
    end
  end

  always_comb begin
    case (bundle_address_q)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CONTROL:      read_value = {29'd0, ctl_power_policy, ctl_enable};
      ADDR_STATUS:       read_value = {8'd0, sts_rule_gen, 8'd0, sts_lane_busy, sts_rule_busy,
                                       seq_lanes_on, sts_rules_valid, sts_ready};
      ADDR_IRQ_STATUS:   read_value = {28'd0, irq_status_q};
      ADDR_IRQ_ENABLE:   read_value = {28'd0, irq_enable_q};
      ADDR_PAGE_BASE_LO: read_value = {ctl_page_base[19:0], 12'd0};
      ADDR_PAGE_BASE_HI: read_value = {24'd0, ctl_page_base[27:20]};
      ADDR_RULE_BASE_LO: read_value = {ctl_rule_base[19:0], 12'd0};
      ADDR_RULE_BASE_HI: read_value = {24'd0, ctl_rule_base[27:20]};
      ADDR_IDLE_TIMEOUT: read_value = {8'd0, ctl_idle_timeout};
      default:           read_value = '0;
    endcase
  end

  // Response, held without reset so that a core reset never changes it
  // while the APB side may be sampling it
  always_ff @(posedge clk) begin
    if (access_q) begin
      error_q     <= !accepted || !mapped || (bundle_write_q && (!bundle_privileged_q || read_only));
      read_data_q <= (accepted && mapped && !bundle_write_q) ? read_value : '0;
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_enable       <= 1'b0;
      ctl_power_policy <= 2'd0;
      ctl_idle_timeout <= IDLE_TIMEOUT_INIT;
      ctl_page_base    <= '0;
      ctl_rule_base    <= '0;
      irq_enable_q     <= '0;
    end else if (write_ok) begin
      case (bundle_address_q)
        ADDR_CONTROL: begin
          if (write_mask[0]) begin
            ctl_enable       <= bundle_data_q[0];
            ctl_power_policy <= bundle_data_q[2:1];
          end
        end
        ADDR_IRQ_ENABLE: begin
          if (write_mask[0]) begin
            irq_enable_q <= bundle_data_q[3:0];
          end
        end
        ADDR_PAGE_BASE_LO: begin
          ctl_page_base[19:0] <= (ctl_page_base[19:0] & ~write_mask[31:12])
                               | (bundle_data_q[31:12] & write_mask[31:12]);
        end
        ADDR_PAGE_BASE_HI: begin
          ctl_page_base[27:20] <= (ctl_page_base[27:20] & ~write_mask[7:0])
                                | (bundle_data_q[7:0] & write_mask[7:0]);
        end
        ADDR_RULE_BASE_LO: begin
          ctl_rule_base[19:0] <= (ctl_rule_base[19:0] & ~write_mask[31:12])
                               | (bundle_data_q[31:12] & write_mask[31:12]);
        end
        ADDR_RULE_BASE_HI: begin
          ctl_rule_base[27:20] <= (ctl_rule_base[27:20] & ~write_mask[7:0])
                                | (bundle_data_q[7:0] & write_mask[7:0]);
        end
        ADDR_IDLE_TIMEOUT: begin
          ctl_idle_timeout <= (ctl_idle_timeout & ~write_mask[23:0])
                            | (bundle_data_q[23:0] & write_mask[23:0]);
        end
        default: begin
        end
      endcase
    end
  end

  // Rule load command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_rule_load <= 1'b0;
    end else begin
      cmd_rule_load <= write_ok && bundle_address_q == ADDR_COMMAND && write_mask[0] && bundle_data_q[0];
    end
  end

  // Interrupt status; an event in the cycle of a clearing write stays set
  assign irq_event = {evt_axi_error, evt_flow_lost, evt_rule_done, evt_power_fault};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status_q <= '0;
    end else if (write_ok && bundle_address_q == ADDR_IRQ_STATUS) begin
      irq_status_q <= (irq_status_q & ~(bundle_data_q[3:0] & write_mask[3:0])) | irq_event;
    end else begin
      irq_status_q <= irq_status_q | irq_event;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_core_q <= 1'b0;
    end else begin
      irq_core_q <= |(irq_status_q & irq_enable_q);
    end
  end

endmodule
