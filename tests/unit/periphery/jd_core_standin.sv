// Stand-in for the computing core in the periphery tests. It reads a whole
// field buffer, folds it into a 48-bit signature and sends 22 symbols that
// carry the signature and the configuration, then reports a status.
module jd_core #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        field_ready,
  output logic        field_take,
  output logic        field_release,
  output logic        core_data_en,
  output logic [7:0]  core_data_addr,
  input  logic [47:0] core_data_rdata,

  output logic        core_sym_valid,
  output logic [39:0] core_sym_data,
  input  logic        core_sym_ready,
  input  logic        sym_last_accepted,

  input  logic [15:0] cfg_thr,
  input  logic [15:0] cfg_floor,
  input  logic        cfg_valid,
  output logic        status_valid,
  output logic [63:0] status_data,
  input  logic        status_ready,

  output logic        response_en,
  output logic        response_we,
  output logic [7:0]  response_addr,
  output logic [47:0] response_wdata,
  output logic [47:0] response_wmask,
  input  logic [47:0] response_rdata,
  output logic        residual_en,
  output logic        residual_we,
  output logic [7:0]  residual_addr,
  output logic [47:0] residual_wdata,
  output logic [47:0] residual_wmask,
  input  logic [47:0] residual_rdata,
  output logic        factor0_en,
  output logic        factor0_we,
  output logic [7:0]  factor0_addr,
  output logic [63:0] factor0_wdata,
  output logic [63:0] factor0_wmask,
  input  logic [63:0] factor0_rdata,
  output logic        factor1_en,
  output logic        factor1_we,
  output logic [7:0]  factor1_addr,
  output logic [63:0] factor1_wdata,
  output logic [63:0] factor1_wmask,
  input  logic [63:0] factor1_rdata,
  output logic        symbol_en,
  output logic        symbol_we,
  output logic [7:0]  symbol_addr,
  output logic [63:0] symbol_wdata,
  output logic [63:0] symbol_wmask,
  input  logic [63:0] symbol_rdata
);

  localparam int WORDS = 234;
  localparam int SYMBOLS = 22;

  typedef enum logic [2:0] {IDLE, READ, SEND, WAIT_LAST, REPORT} state_t;

  state_t      state;
  logic [7:0]  read_count;
  logic [7:0]  return_count;
  logic [2:0]  pending;
  logic [47:0] signature;
  logic [15:0] thr;
  logic [15:0] qam_floor;
  logic [4:0]  sym_count;
  logic [15:0] cycles;
  logic [15:0] fields;
  logic        unused_inputs;

  assign unused_inputs = ^{scan_en, response_rdata, residual_rdata, factor0_rdata, factor1_rdata,
                           symbol_rdata, 8'(LANES)};

  assign {response_en, response_we, response_addr, response_wdata, response_wmask} = '0;
  assign {residual_en, residual_we, residual_addr, residual_wdata, residual_wmask} = '0;
  assign {factor0_en, factor0_we, factor0_addr, factor0_wdata, factor0_wmask} = '0;
  assign {factor1_en, factor1_we, factor1_addr, factor1_wdata, factor1_wmask} = '0;
  assign {symbol_en, symbol_we, symbol_addr, symbol_wdata, symbol_wmask} = '0;

  assign field_take = state == IDLE && field_ready && cfg_valid;
  assign core_data_en = state == READ && read_count < 8'(WORDS);
  assign core_data_addr = read_count;
  assign status_valid = state == REPORT && status_ready;
  assign field_release = status_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      read_count <= '0;
      return_count <= '0;
      pending <= '0;
      signature <= '0;
      thr <= '0;
      qam_floor <= '0;
      sym_count <= '0;
      cycles <= '0;
      fields <= '0;
      core_sym_valid <= 1'b0;
      core_sym_data <= '0;
      status_data <= '0;
    end else begin
      pending <= {pending[1:0], core_data_en};
      if (state != IDLE && cycles != 16'hFFFF) begin
        cycles <= cycles + 16'd1;
      end
      case (state)
        IDLE: begin
          if (field_take) begin
            state <= READ;
            thr <= cfg_thr;
            qam_floor <= cfg_floor;
            read_count <= '0;
            return_count <= '0;
            signature <= '0;
            cycles <= 16'd1;
          end
        end
        READ: begin
          if (core_data_en) begin
            read_count <= read_count + 8'd1;
          end
          if (pending[2]) begin
            signature <= {signature[46:0], signature[47]} ^ core_data_rdata;
            return_count <= return_count + 8'd1;
            if (return_count == 8'(WORDS - 1)) begin
              state <= SEND;
              sym_count <= '0;
            end
          end
        end
        SEND: begin
          if (!core_sym_valid || core_sym_ready) begin
            core_sym_valid <= 1'b1;
            core_sym_data <= {1'b0, sym_count == 5'd0, sym_count == 5'(SYMBOLS - 1), 1'b0, 4'd0,
                              sym_count == 5'd0 ? signature[31:0] :
                              sym_count == 5'd1 ? {16'd0, signature[47:32]} :
                              sym_count == 5'd2 ? {qam_floor, thr} : {27'd0, sym_count}};
            sym_count <= sym_count + 5'd1;
            if (sym_count == 5'(SYMBOLS - 1)) begin
              state <= WAIT_LAST;
            end
          end
        end
        WAIT_LAST: begin
          if (core_sym_ready) begin
            core_sym_valid <= 1'b0;
          end
          if (sym_last_accepted) begin
            state <= REPORT;
            fields <= fields + 16'd1;
            status_data <= {fields + 16'd1, cycles, qam_floor, thr};
          end
        end
        REPORT: begin
          if (status_ready) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
