// ----------------------------------------------------------------------------
// dte_apb_bridge.sv : APB3 slave and request to mc_clk
// ----------------------------------------------------------------------------
module dte_apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  // APB3 slave
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // handshake with the register file
  input  logic        mc_rst_n,
  output logic        bus_request,
  output logic        bus_write,
  output logic [11:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_acknowledge,
  input  logic [31:0] bus_read_data,
  input  logic        bus_error
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  logic acknowledge_seen;
  logic mc_ready;

  dte_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk (apb_clk),
    .d   (bus_acknowledge),
    .q   (acknowledge_seen)
  );

  dte_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_mc_ready_sync (
    .clk (apb_clk),
    .d   (mc_rst_n),
    .q   (mc_ready)
  );

  // ==========================================================================
  // Transfer control
  // ==========================================================================
  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    REJECT,
    RELEASE
  } state_t;

  state_t state;
  logic   start;

  // Every transfer ends through RELEASE, so IDLE never sees the one that has
  // just completed. A transfer is taken in its setup or access phase.
  assign start = apb_rst_n && (state == IDLE) && psel;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      state       <= RELEASE;
      bus_request <= 1'b0;
      pready      <= 1'b0;
      pslverr     <= 1'b0;
      prdata      <= '0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;

      case (state)
        IDLE: begin
          if (start && mc_ready) begin
            bus_request <= 1'b1;
            state       <= REQUEST;
          end else if (start) begin
            state <= REJECT;
          end
        end

        REQUEST: begin
          // Abandon the request when the mc_clk domain enters reset, because
          // its acknowledge is held low there. A master that drops psel gets
          // no response.
          if (!psel) begin
            bus_request <= 1'b0;
            state       <= RELEASE;
          end else if (!mc_ready && penable) begin
            bus_request <= 1'b0;
            pready      <= 1'b1;
            pslverr     <= 1'b1;
            state       <= RELEASE;
          end else if (acknowledge_seen && penable) begin
            bus_request <= 1'b0;
            pready      <= 1'b1;
            pslverr     <= bus_error;
            prdata      <= bus_read_data;
            state       <= RELEASE;
          end
        end

        REJECT: begin
          if (!psel) begin
            state <= IDLE;
          end else if (penable) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
            state   <= RELEASE;
          end
        end

        // Out of reset the bridge also waits here, because a request dropped
        // by apb_rst_n can still be acknowledged.
        RELEASE: begin
          if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Held request fields
  // ==========================================================================
  // These have no reset and load only outside reset, so an apb_rst_n in
  // mid-handshake cannot change them while the register file samples them.
  always_ff @(posedge apb_clk) begin
    if (start && mc_ready) begin
      bus_write      <= pwrite;
      bus_address    <= paddr;
      bus_write_data <= pwdata;
    end
  end

endmodule
