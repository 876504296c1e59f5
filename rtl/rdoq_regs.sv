// ============================================================================
// rdoq_regs.sv : register port, clock crossing and rate-table staging
// ============================================================================
module rdoq_regs
  import rdoq_pkg::*;
(
  // Configuration side
  input  logic         cfg_clk,
  input  logic         cfg_reset_early,
  input  logic         cfg_reset,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Core side
  input  logic         clk,
  input  logic         reset,

  // Operand tables
  output logic         operand_write_scale,
  output logic         operand_write_dequant,
  output logic [6:0]   operand_index,
  output logic [20:0]  operand_wdata,
  output logic         operand_read,
  input  logic         operand_rdata_valid,
  input  logic [36:0]  operand_rdata,

  // Input close and drain
  output logic         input_close,
  input  logic         input_drained,

  // Rate tables
  output logic         table_write,
  output logic         table_fetch,
  output logic [5:0]   table_addr,
  output logic [255:0] table_wdata,
  input  logic         table_rdata_valid,
  input  logic [255:0] table_rdata
);

  // ==========================================================================
  // Configuration side
  // ==========================================================================

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_DONE
  } port_state_t;

  port_state_t port_state;
  logic        request;
  logic        ack_synced;
  logic [1:0]  quiet;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] read_data;
  logic        core_ack;

  rdoq_sync u_ack_sync (
    .clk      (cfg_clk),
    .data_in  (core_ack),
    .data_out (ack_synced)
  );

  // Request and acknowledge
  // After a reset or a completed access, req stays low for four cycles. An
  // ack that the core raises for a cut access, or for an access repeated
  // after a core reset, has then left the synchronizer before a new req can
  // take it.
  logic raise;

  assign raise = port_state == PORT_IDLE && reg_req && !ack_synced && quiet == 2'd0;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      port_state <= PORT_IDLE;
      request    <= 1'b0;
      quiet      <= 2'd3;
    end else begin
      if (quiet != 2'd0) begin
        quiet <= quiet - 2'd1;
      end
      case (port_state)
        PORT_IDLE: begin
          if (raise) begin
            request    <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (ack_synced) begin
            request    <= 1'b0;
            port_state <= PORT_DONE;
          end
        end
        default: begin
          if (!reg_req) begin
            port_state <= PORT_IDLE;
            quiet      <= 2'd3;
          end
        end
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset_early || cfg_reset) begin
      reg_ack <= 1'b0;
    end else if (port_state == PORT_WAIT && ack_synced) begin
      reg_ack <= 1'b1;
    end else if (port_state == PORT_DONE && !reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // Access fields and read data
  // The fields change only as req rises, so a core that samples them late
  // still sees one whole access.
  always_ff @(posedge cfg_clk) begin
    if (raise) begin
      hold_write <= reg_write;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
    if (port_state == PORT_WAIT && ack_synced) begin
      reg_rdata <= read_data;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_OPERAND,
    CORE_DRAIN,
    CORE_FETCH,
    CORE_ACK
  } core_state_t;

  core_state_t  core_state;
  logic         request_synced;
  logic         rate_load;
  logic         access_write;
  logic [11:0]  access_addr;
  logic [31:0]  access_wdata;
  logic [7:0][31:0] stage;

  rdoq_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  // Address decode
  logic is_scale;
  logic is_dequant;
  logic is_stage;
  logic is_commit;
  logic is_fetch;
  logic is_load;
  logic is_drain;
  logic operand_access;

  assign is_scale   = access_addr[11:7] == 5'h00 && access_addr[6:0] < 7'd80;
  assign is_dequant = access_addr[11:7] == 5'h01 && access_addr[6:0] < 7'd80;
  assign is_stage   = access_addr[11:3] == 9'h020;
  assign is_commit  = access_addr == 12'h108;
  assign is_fetch   = access_addr == 12'h109;
  assign is_load    = access_addr == 12'h10A;
  assign is_drain   = access_write && (is_commit || is_fetch || (is_load && access_wdata[0]));

  assign operand_access = !access_write && (is_scale || is_dequant);

  // Access sequence
  // A waiting access is dropped when the synchronized req falls, and no ack
  // is raised for it.
  always_ff @(posedge clk) begin
    if (reset) begin
      core_state <= CORE_IDLE;
      core_ack   <= 1'b0;
      rate_load  <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_synced) begin
            core_state <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          if (!request_synced) begin
            core_state <= CORE_IDLE;
          end else if (operand_access) begin
            core_state <= CORE_OPERAND;
          end else if (is_drain) begin
            core_state <= CORE_DRAIN;
          end else begin
            core_state <= CORE_ACK;
            core_ack   <= 1'b1;
            if (access_write && is_load) begin
              rate_load <= 1'b0;
            end
          end
        end
        CORE_OPERAND: begin
          if (!request_synced) begin
            core_state <= CORE_IDLE;
          end else if (operand_rdata_valid) begin
            core_state <= CORE_ACK;
            core_ack   <= 1'b1;
          end
        end
        CORE_DRAIN: begin
          if (!request_synced) begin
            core_state <= CORE_IDLE;
          end else if (input_drained) begin
            if (is_fetch) begin
              core_state <= CORE_FETCH;
            end else begin
              core_state <= CORE_ACK;
              core_ack   <= 1'b1;
              if (is_load) begin
                rate_load <= 1'b1;
              end
            end
          end
        end
        CORE_FETCH: begin
          if (table_rdata_valid) begin
            if (request_synced) begin
              core_state <= CORE_ACK;
              core_ack   <= 1'b1;
            end else begin
              core_state <= CORE_IDLE;
            end
          end
        end
        default: begin
          if (!request_synced) begin
            core_state <= CORE_IDLE;
            core_ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // Access capture
  // The fields are held by the configuration side from before req rises
  // until ack has been seen, so they are stable when sampled here.
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && request_synced) begin
      access_write <= hold_write;
      access_addr  <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // Command pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      operand_write_scale   <= 1'b0;
      operand_write_dequant <= 1'b0;
      table_write           <= 1'b0;
      table_fetch           <= 1'b0;
    end else begin
      operand_write_scale   <= core_state == CORE_DECODE && request_synced && access_write && is_scale;
      operand_write_dequant <= core_state == CORE_DECODE && request_synced && access_write && is_dequant;
      table_write           <= core_state == CORE_DRAIN && request_synced && input_drained && is_commit;
      table_fetch           <= core_state == CORE_DRAIN && request_synced && input_drained && is_fetch;
    end
  end

  assign operand_index = access_addr[6:0];
  assign operand_wdata = access_wdata[20:0];
  assign operand_read  = core_state == CORE_OPERAND;
  assign table_addr    = access_wdata[5:0];
  assign table_wdata   = stage;
  assign input_close   = rate_load || core_state == CORE_DRAIN || core_state == CORE_FETCH || table_write;

  // Rate word stage
  always_ff @(posedge clk) begin
    if (core_state == CORE_DECODE && request_synced && access_write && is_stage) begin
      stage[access_addr[2:0]] <= access_wdata;
    end
    if (core_state == CORE_FETCH && table_rdata_valid) begin
      stage <= table_rdata;
    end
  end

  // Read data
  // Loaded once per access before ack rises and held until the next access.
  // An access repeated after a core reset loads the same value again, so the
  // configuration side samples a stable value even if it saw the first ack.
  always_ff @(posedge clk) begin
    if (core_state == CORE_DECODE && request_synced && !operand_access) begin
      read_data <= 32'd0;
      if (!access_write && is_stage) begin
        read_data <= stage[access_addr[2:0]];
      end
      if (!access_write && is_load) begin
        read_data <= {31'd0, rate_load};
      end
    end
    if (core_state == CORE_OPERAND && operand_rdata_valid) begin
      if (is_scale) begin
        read_data <= {16'd0, operand_rdata[15:0]};
      end else begin
        read_data <= {11'd0, operand_rdata[36:16]};
      end
    end
  end

endmodule
