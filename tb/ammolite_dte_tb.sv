// ----------------------------------------------------------------------------
// ammolite_dte_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
interface dte_bench_io;
  real          trc_period    = 2.0;
  real          apb_period    = 10.0;
  real          mc_input_delay = 0.5;
  logic         mc_clk;
  logic         trc_clk;
  logic         apb_clk;
  logic         mc_rst_n      = 0;
  logic         trc_rst_n     = 0;
  logic         apb_rst_n     = 0;

  logic         cmd0_valid    = 0;
  logic [3:0]   cmd0_op       = 0;
  logic         cmd0_rank     = 0;
  logic [2:0]   cmd0_bg       = 0;
  logic [1:0]   cmd0_bank     = 0;
  logic [17:0]  cmd0_row      = 0;
  logic [10:0]  cmd0_col      = 0;
  logic         cmd1_valid    = 0;
  logic [3:0]   cmd1_op       = 0;
  logic         cmd1_rank     = 0;
  logic [2:0]   cmd1_bg       = 0;
  logic [1:0]   cmd1_bank     = 0;
  logic [17:0]  cmd1_row      = 0;
  logic [10:0]  cmd1_col      = 0;
  logic [3:0]   trig_out;

  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 0;

  logic         apb_psel      = 0;
  logic         apb_penable   = 0;
  logic         apb_pwrite    = 0;
  logic [11:0]  apb_paddr     = 0;
  logic [31:0]  apb_pwdata    = 0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_mode     = 0;
  logic         scan_en       = 0;
  logic [15:0]  scan_in       = 0;
  logic [15:0]  scan_out;
endinterface

module ammolite_dte_tb;
  import dte_pkg::*;
  import dte_reference_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  mc_period = 1.25;
  logic mc_clk    = 0;
  logic trc_clk   = 0;
  logic apb_clk   = 0;
  logic scan_clk  = 0;
  logic port_scan_mode = 0;
  logic bench_mc_clk  = 0;
  logic bench_trc_clk = 0;
  logic bench_apb_clk = 0;

  dte_bench_io io ();

  assign io.mc_clk  = bench_mc_clk;
  assign io.trc_clk = bench_trc_clk;
  assign io.apb_clk = bench_apb_clk;

  // In scan mode the functional clocks stop high, so that a root that still passed its
  // functional clock would stop too, and the bench follows scan_clk in every domain
  initial begin
    void'($value$plusargs("period_ns=%f", mc_period));
    #0.31;
    forever begin
      if (port_scan_mode) begin
        mc_clk = 1;
        @(scan_clk);
        bench_mc_clk = scan_clk;
      end else begin
        mc_clk       = 1;
        bench_mc_clk = 1;
        #(mc_period / 2);
        mc_clk       = 0;
        bench_mc_clk = 0;
        #(mc_period / 2);
      end
    end
  end

  initial begin
    #0.93;
    forever begin
      if (port_scan_mode) begin
        trc_clk = 1;
        @(scan_clk);
        bench_trc_clk = scan_clk;
      end else begin
        trc_clk       = 1;
        bench_trc_clk = 1;
        #(io.trc_period / 2);
        trc_clk       = 0;
        bench_trc_clk = 0;
        #(io.trc_period / 2);
      end
    end
  end

  initial begin
    #1.77;
    forever begin
      if (port_scan_mode) begin
        apb_clk = 1;
        @(scan_clk);
        bench_apb_clk = scan_clk;
      end else begin
        apb_clk       = 1;
        bench_apb_clk = 1;
        #(io.apb_period / 2);
        apb_clk       = 0;
        bench_apb_clk = 0;
        #(io.apb_period / 2);
      end
    end
  end

  initial begin
    @(posedge port_scan_mode);
    #2.0;
    forever begin
      scan_clk = 1;
      #5.0;
      scan_clk = 0;
      #5.0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  // ==========================================================================
  // Port drivers
  // ==========================================================================
  // The class writes the inputs through the virtual interface just ahead of
  // the port timing, and these processes copy them onto the ports at it.
  // The simulator does not wake continuous logic of a gate-level netlist on a
  // write through a virtual interface, so the ports must be driven here.
  logic           port_mc_rst_n = 0;
  logic           port_cmd0_valid = 0;
  logic [3:0]     port_cmd0_op = 0;
  logic           port_cmd0_rank = 0;
  logic [2:0]     port_cmd0_bg = 0;
  logic [1:0]     port_cmd0_bank = 0;
  logic [17:0]    port_cmd0_row = 0;
  logic [10:0]    port_cmd0_col = 0;
  logic           port_cmd1_valid = 0;
  logic [3:0]     port_cmd1_op = 0;
  logic           port_cmd1_rank = 0;
  logic [2:0]     port_cmd1_bg = 0;
  logic [1:0]     port_cmd1_bank = 0;
  logic [17:0]    port_cmd1_row = 0;
  logic [10:0]    port_cmd1_col = 0;
  logic           port_trc_rst_n = 0;
  logic           port_m_axis_tready = 0;
  logic           port_apb_rst_n = 0;
  logic           port_apb_psel = 0;
  logic           port_apb_penable = 0;
  logic           port_apb_pwrite = 0;
  logic [11:0]    port_apb_paddr = 0;
  logic [31:0]    port_apb_pwdata = 0;
  logic           port_scan_en = 0;
  logic [15:0]    port_scan_in = 0;

  always @(posedge io.mc_clk) begin
    #(io.mc_input_delay);
    port_mc_rst_n   = io.mc_rst_n;
    port_cmd0_valid = io.cmd0_valid;
    port_cmd0_op    = io.cmd0_op;
    port_cmd0_rank  = io.cmd0_rank;
    port_cmd0_bg    = io.cmd0_bg;
    port_cmd0_bank  = io.cmd0_bank;
    port_cmd0_row   = io.cmd0_row;
    port_cmd0_col   = io.cmd0_col;
    port_cmd1_valid = io.cmd1_valid;
    port_cmd1_op    = io.cmd1_op;
    port_cmd1_rank  = io.cmd1_rank;
    port_cmd1_bg    = io.cmd1_bg;
    port_cmd1_bank  = io.cmd1_bank;
    port_cmd1_row   = io.cmd1_row;
    port_cmd1_col   = io.cmd1_col;
  end

  always @(posedge io.trc_clk) begin
    #(0.9);
    port_trc_rst_n     = io.trc_rst_n;
    port_m_axis_tready = io.m_axis_tready;
  end

  // scan_mode is static, so it is copied with the APB inputs
  always @(posedge io.apb_clk) begin
    #(5.0);
    port_scan_mode   = io.scan_mode;
    port_apb_rst_n   = io.apb_rst_n;
    port_apb_psel    = io.apb_psel;
    port_apb_penable = io.apb_penable;
    port_apb_pwrite  = io.apb_pwrite;
    port_apb_paddr   = io.apb_paddr;
    port_apb_pwdata  = io.apb_pwdata;
  end

  always @(posedge scan_clk) begin
    #(4.0);
    port_scan_en = io.scan_en;
    port_scan_in = io.scan_in;
  end

  ammolite_dte dut (
    .mc_clk        (mc_clk),
    .mc_rst_n      (port_mc_rst_n),
    .cmd0_valid    (port_cmd0_valid),
    .cmd0_op       (port_cmd0_op),
    .cmd0_rank     (port_cmd0_rank),
    .cmd0_bg       (port_cmd0_bg),
    .cmd0_bank     (port_cmd0_bank),
    .cmd0_row      (port_cmd0_row),
    .cmd0_col      (port_cmd0_col),
    .cmd1_valid    (port_cmd1_valid),
    .cmd1_op       (port_cmd1_op),
    .cmd1_rank     (port_cmd1_rank),
    .cmd1_bg       (port_cmd1_bg),
    .cmd1_bank     (port_cmd1_bank),
    .cmd1_row      (port_cmd1_row),
    .cmd1_col      (port_cmd1_col),
    .trig_out      (io.trig_out),
    .trc_clk       (trc_clk),
    .trc_rst_n     (port_trc_rst_n),
    .m_axis_tdata  (io.m_axis_tdata),
    .m_axis_tvalid (io.m_axis_tvalid),
    .m_axis_tlast  (io.m_axis_tlast),
    .m_axis_tready (port_m_axis_tready),
    .apb_clk       (apb_clk),
    .apb_rst_n     (port_apb_rst_n),
    .apb_psel      (port_apb_psel),
    .apb_penable   (port_apb_penable),
    .apb_pwrite    (port_apb_pwrite),
    .apb_paddr     (port_apb_paddr),
    .apb_pwdata    (port_apb_pwdata),
    .apb_prdata    (io.apb_prdata),
    .apb_pready    (io.apb_pready),
    .apb_pslverr   (io.apb_pslverr),
    .scan_clk      (scan_clk),
    .scan_mode     (port_scan_mode),
    .scan_en       (port_scan_en),
    .scan_in       (port_scan_in),
    .scan_out      (io.scan_out)
  );

  // ==========================================================================
  // Bench
  // ==========================================================================
  class bench;
    virtual dte_bench_io io;
    real         mc_period;
    real         trc_period;
    real         apb_period;
    real         mc_phase   = 0.31;
    real         mc_drive   = 0.45;
    real         trc_drive  = 0.85;
    real         apb_drive  = 4.5;
    real         apb_sample = 8.0;
    string       test_name  = "workload";
    int unsigned seed       = 1;

    // ==========================================================================
    // Bench state
    // ==========================================================================
    int unsigned   bench_state = 32'h9E37_79B9;

    longint        mc_edge        = 0;
    realtime       mc_rise_time   = 0;
    longint        trc_edge       = 0;
    realtime       trc_rise_time  = 0;
    longint        apb_edge       = 0;
    bit            mc_live        = 0;
    longint        first_take     = 0;
    bit            trc_live       = 0;
    longint        trc_assert_edge  = 0;
    longint        trc_first_high   = -100;
    bit            apb_live       = 0;
    longint        apb_first_high = -100;
    longint        last_beat_edge = 0;
    longint        last_ts [2];

    trace_epoch    epoch;
    stream_decoder decoder;
    traffic_source traffic;

    bit            trig_checking    = 0;
    longint        trig_ignore_until = 0;
    longint        driven_edge = -1;
    command_t      port_due [2][longint];
    bit            late_commands = 0;
    bit            stalled          = 0;
    bit [127:0]    stalled_data     = 0;
    bit            stalled_last     = 0;
    longint        stall_reset_edge = 0;
    bit            mix_done    = 0;
    bit [3:0]      trig_expect [longint];
    command_entry_t trig_cause [longint][$];

    bit            axi_checking     = 0;
    int            tready_mode      = 1;
    int            tready_permille  = 500;
    int            tready_run       = 0;
    int            config_busy      = 0;
    int            policy_write     = -1;
    bit            apb_lock         = 0;

    bit [31:0]     mirror [bit [11:0]];
    bit [15:0]     idle_close = 16'h0040;

    function int unsigned bench_random();
      bench_state ^= bench_state << 13;
      bench_state ^= bench_state >> 17;
      bench_state ^= bench_state << 5;
      return bench_state;
    endfunction

    function int bench_below(int limit);
      return int'(bench_random() % limit);
    endfunction

    // ==========================================================================
    // Register map
    // ==========================================================================
    localparam bit [31:0] ID_VALUE      = 32'h4454_4502;
    localparam bit [11:0] A_ID          = 12'h000;
    localparam bit [11:0] A_POLICY      = 12'h004;
    localparam bit [11:0] A_IDLE_CLOSE  = 12'h008;
    localparam bit [11:0] A_T_RCD       = 12'h010;
    localparam bit [11:0] A_T_RP        = 12'h014;
    localparam bit [11:0] A_T_RAS       = 12'h018;
    localparam bit [11:0] A_T_RC        = 12'h01C;
    localparam bit [11:0] A_T_RRD_S     = 12'h020;
    localparam bit [11:0] A_T_RRD_L     = 12'h024;
    localparam bit [11:0] A_T_FAW       = 12'h028;
    localparam bit [11:0] A_T_CCD_S     = 12'h02C;
    localparam bit [11:0] A_T_CCD_L     = 12'h030;
    localparam bit [11:0] A_T_WTR_S     = 12'h034;
    localparam bit [11:0] A_T_WTR_L     = 12'h038;
    localparam bit [11:0] A_T_RTP       = 12'h03C;
    localparam bit [11:0] A_T_WR        = 12'h040;
    localparam bit [11:0] A_T_RFC       = 12'h044;
    localparam bit [11:0] A_T_RFCSB     = 12'h048;
    localparam bit [11:0] A_T_REFI_MAX  = 12'h04C;
    localparam bit [11:0] A_TRIG        = 12'h080;
    localparam bit [11:0] A_COUNT_COMMAND0   = 12'h100;
    localparam bit [11:0] A_COUNT_COMMAND1   = 12'h104;
    localparam bit [11:0] A_COUNT_PREDICTED0 = 12'h108;
    localparam bit [11:0] A_COUNT_PREDICTED1 = 12'h10C;
    localparam bit [11:0] A_COUNT_ERROR      = 12'h110;
    localparam bit [11:0] A_COUNT_RECORD     = 12'h114;
    localparam bit [11:0] A_COUNT_LOSS       = 12'h118;
    localparam bit [11:0] A_COUNT_PACKET     = 12'h11C;
    localparam bit [11:0] A_STATUS           = 12'h120;

    function bit is_timing(bit [11:0] a);
      return a >= A_T_RCD && a <= A_T_REFI_MAX && a[1:0] == 0;
    endfunction

    function bit is_trigger(bit [11:0] a);
      return a >= A_TRIG && a <= 12'h0BC && a[1:0] == 0;
    endfunction

    function bit is_counter(bit [11:0] a);
      return a >= A_COUNT_COMMAND0 && a <= A_STATUS && a[1:0] == 0;
    endfunction

    function bit register_known(bit [11:0] a);
      return a == A_ID || a == A_POLICY || a == A_IDLE_CLOSE || is_timing(a) || is_trigger(a) || is_counter(a);
    endfunction

    function bit [31:0] register_mask(bit [11:0] a);
      if (a == A_POLICY) return 32'h0000_00FF;
      if (a == A_IDLE_CLOSE) return 32'h0000_FFFF;
      if (is_timing(a)) return 32'h0000_3FFF;
      if (is_trigger(a))
        case (a[3:2])
          2'd0: return 32'h8000_07FF;
          2'd1: return 32'h0000_07FF;
          2'd2: return 32'h0000_FFFF;
          default: return 32'h8003_FFFF;
        endcase
      return 0;
    endfunction

    function bit [31:0] register_reset(bit [11:0] a);
      bit [223:0] flat;
      flat = TIMING_RESET;
      if (a == A_ID) return ID_VALUE;
      if (a == A_POLICY) return 32'h0000_00F6;
      if (a == A_IDLE_CLOSE) return 32'h0000_0040;
      if (is_timing(a)) return {18'h0, flat[(15 - (a - A_T_RCD) / 4) * 14 +: 14]};
      if (a == A_TRIG) return 32'h8000_0000;
      if (a == A_TRIG + 12'h008) return 32'h0000_FFFF;
      if (a == A_STATUS) return 32'h0000_0001;
      return 0;
    endfunction

    function bit [31:0] expected_value(bit [11:0] a);
      if (a == A_COUNT_PACKET) return 32'(epoch.packets);
      if (a == A_COUNT_COMMAND0) return 32'(epoch.commands[0]);
      if (a == A_COUNT_COMMAND1) return 32'(epoch.commands[1]);
      return register_reset(a);
    endfunction

    function void reset_mirror();
      mirror.delete();
      mirror[A_POLICY]     = register_reset(A_POLICY);
      mirror[A_IDLE_CLOSE] = register_reset(A_IDLE_CLOSE);
      for (int k = 0; k < 16; k++) mirror[A_T_RCD + 12'(4 * k)] = register_reset(A_T_RCD + 12'(4 * k));
      for (int k = 0; k < 16; k++) mirror[A_TRIG + 12'(4 * k)] = register_reset(A_TRIG + 12'(4 * k));
      idle_close = 16'h0040;
    endfunction

    function void register_written(bit [11:0] a, bit [31:0] d);
      bit [223:0] flat;
      if (!register_known(a) || register_mask(a) == 0) return;
      mirror[a] = d & register_mask(a);
      if (is_timing(a)) begin
        flat = epoch.dram.timing;
        flat[(15 - (a - A_T_RCD) / 4) * 14 +: 14] = d[13:0];
        epoch.dram.timing = timing_t'(flat);
      end
      if (a == A_IDLE_CLOSE) idle_close = d[15:0];
    endfunction

    // ==========================================================================
    // Epochs and triggers
    // ==========================================================================
    function void open_epoch();
      epoch = new(decoder.epochs.size());
      decoder.epochs.push_back(epoch);
      reset_mirror();
      if (traffic != null) begin
        traffic.dram = epoch.dram;
        traffic.restart(0);
      end
    endfunction

    function bit [3:0] trigger_hits(bit sub, command_t c, bit [15:0] violations);
      bit [3:0]  hits;
      bit [10:0] fields;
      bit [31:0] match;
      bit [31:0] mask;
      bit [31:0] wanted;
      bit [31:0] row;
      fields = {c.bank, c.bg, c.rank, sub, c.op};
      for (int n = 0; n < 4; n++) begin
        match  = mirror[A_TRIG + 12'(16 * n)];
        mask   = mirror[A_TRIG + 12'(16 * n + 4)];
        wanted = mirror[A_TRIG + 12'(16 * n + 8)];
        row    = mirror[A_TRIG + 12'(16 * n + 12)];
        hits[n] = match[31] && ((fields ^ match[10:0]) & mask[10:0]) == 0 &&
                  (wanted[15:0] == 0 || (wanted[15:0] & violations) != 0) &&
                  (!row[31] || (c.op == OP_ACT && c.row == row[17:0]));
      end
      return hits;
    endfunction

    // ==========================================================================
    // Clock edge bookkeeping, called from the module at each edge
    // ==========================================================================
    function void mc_rise();
      mc_edge++;
      mc_rise_time = $realtime;
      if (io.mc_rst_n && !mc_live) begin
        mc_live    = 1;
        first_take = mc_edge + 2;
        open_epoch();
      end
      if (mc_live) check_port_due(mc_edge - first_take);
    endfunction

    function void trc_rise();
      trc_edge++;
      trc_rise_time = $realtime;
      if (io.trc_rst_n && !trc_live) begin
        trc_live       = 1;
        trc_first_high = trc_edge;
      end
    endfunction

    function void apb_rise();
      apb_edge++;
      if (io.apb_rst_n && !apb_live) begin
        apb_live       = 1;
        apb_first_high = apb_edge;
      end
    endfunction

    // Port as the design samples it at an mc_clk edge
    function bit port_carries(bit sub, command_t c);
      command_t p;
      bit       valid;
      valid  = sub ? io.cmd1_valid : io.cmd0_valid;
      p.op   = sub ? io.cmd1_op    : io.cmd0_op;
      p.rank = sub ? io.cmd1_rank  : io.cmd0_rank;
      p.bg   = sub ? io.cmd1_bg    : io.cmd0_bg;
      p.bank = sub ? io.cmd1_bank  : io.cmd0_bank;
      p.row  = sub ? io.cmd1_row   : io.cmd0_row;
      p.col  = sub ? io.cmd1_col   : io.cmd0_col;
      return valid === 1 && p.op === c.op && p.rank === c.rank && p.bg === c.bg && p.bank === c.bank &&
             (c.op != OP_ACT || p.row === c.row) && (!is_column(c.op) || p.col === c.col);
    endfunction

    function string port_text(bit sub);
      if ((sub ? io.cmd1_valid : io.cmd0_valid) !== 1) return "no command";
      return op_name(sub ? io.cmd1_op : io.cmd0_op);
    endfunction

    // A timed command must be on the port at the edge that takes its timestamp. One whose
    // edge has passed before it was due is reported too.
    function void check_port_due(longint ts);
      longint moment;
      for (int s = 0; s < 2; s++) begin
        while (port_due[s].first(moment) && moment <= ts) begin
          if (moment < ts)
            fail($sformatf("command due at %0d on subchannel %0d was set after its edge had passed", moment, s));
          else if (!port_carries(1'(s), port_due[s][moment]))
            fail($sformatf("command due at %0d on subchannel %0d is not on the port at the edge that takes it (%s due, port holds %s)",
                           moment, s, op_name(port_due[s][moment].op), port_text(1'(s))));
          port_due[s].delete(moment);
        end
      end
    endfunction

    // At the command drive point, a cycle that no test drives gets no command
    function void mc_late();
      if (driven_edge != mc_edge) begin
        io.cmd0_valid = 0;
        io.cmd1_valid = 0;
      end
    endfunction

    // Trigger outputs, read at the falling edge after the rising edge that set them
    function void mc_fall();
      bit [3:0] want;
      string    cause;
      if (io.trig_out[0] === 1'b1) trig0_high[mc_edge] = 1;
      want  = trig_expect.exists(mc_edge) ? trig_expect[mc_edge] : 4'h0;
      if (trig_expect.exists(mc_edge)) trig_expect.delete(mc_edge);
      if (trig_checking && mc_edge > trig_ignore_until && io.trig_out !== want) begin
        cause = "no command";
        if (trig_cause.exists(mc_edge)) begin
          cause = command_text(trig_cause[mc_edge][0]);
          if (trig_cause[mc_edge].size() > 1) cause = {cause, "; ", command_text(trig_cause[mc_edge][1])};
        end
        fail($sformatf("trig_out is %b after mc_clk edge %0d, expected %b for %s",
                       io.trig_out, mc_edge, want, cause));
      end
      if (trig_cause.exists(mc_edge)) trig_cause.delete(mc_edge);
    endfunction

    // Delay to the next point at offset after an mc_clk rising edge
    function real until_mc(real offset);
      longint k;
      k = longint'($floor(($realtime - mc_phase - offset) / mc_period + 1.0e-6)) + 1;
      return mc_phase + offset + real'(k) * mc_period - $realtime;
    endfunction

    // ==========================================================================
    // Command port
    // ==========================================================================
    function command_t junk_command();
      command_t c;
      c.op   = 4'(bench_random());
      c.rank = 1'(bench_random());
      c.bg   = 3'(bench_random());
      c.bank = 2'(bench_random());
      c.row  = 18'(bench_random());
      c.col  = 11'(bench_random());
      return c;
    endfunction

    // Fields that a command does not use carry noise, because the port must ignore them
    function command_t with_noise(command_t c);
      if (c.op != OP_ACT) c.row = 18'(bench_random());
      if (!is_column(c.op)) c.col = 11'(bench_random());
      return c;
    endfunction

    function bit taking_next();
      return mc_live && io.mc_rst_n && mc_edge + 1 >= first_take;
    endfunction

    function longint next_ts();
      return mc_edge + 1 - first_take;
    endfunction

    function void take_command(bit sub, command_t c, longint take_edge);
      command_entry_t e;
      bit [3:0]       hits;
      e = epoch.dram.take(sub, c, take_edge - first_take);
      epoch.add(e);
      last_ts[sub] = e.ts;
      hits = trigger_hits(sub, c, e.violations);
      if (hits != 0) begin
        if (trig_expect.exists(take_edge + 4)) trig_expect[take_edge + 4] |= hits;
        else trig_expect[take_edge + 4] = hits;
      end
      trig_cause[take_edge + 4].push_back(e);
    endfunction

    function void apply(bit v0, command_t c0, bit v1, command_t c1);
      bit taking;
      driven_edge = mc_edge;
      taking = taking_next();
      if (!v0) c0 = junk_command();
      if (!v1) c1 = junk_command();
      if (v0) c0 = with_noise(c0);
      if (v1) c1 = with_noise(c1);
      io.cmd0_valid = v0;
      io.cmd0_op    = c0.op;
      io.cmd0_rank  = c0.rank;
      io.cmd0_bg    = c0.bg;
      io.cmd0_bank  = c0.bank;
      io.cmd0_row   = c0.row;
      io.cmd0_col   = c0.col;
      io.cmd1_valid = v1;
      io.cmd1_op    = c1.op;
      io.cmd1_rank  = c1.rank;
      io.cmd1_bg    = c1.bg;
      io.cmd1_bank  = c1.bank;
      io.cmd1_row   = c1.row;
      io.cmd1_col   = c1.col;
      if (!taking) return;
      if (config_busy > 0 && (v0 || v1)) fail("testbench issued a command during a configuration write");
      if (v0) take_command(0, c0, mc_edge + 1);
      if (v1) take_command(1, c1, mc_edge + 1);
    endfunction

    task step(input bit v0, input command_t c0, input bit v1, input command_t c1);
      #(until_mc(mc_drive));
      apply(v0, c0, v1, c1);
    endtask

    task wait_mc(int n);
      repeat (n) #(until_mc(mc_drive));
    endtask

    // Long idles hold the port quiet in one delay after some cycles of noise. Over thousands
    // of cycles trc_clk and apb_clk slow down to save run time, since no transfer is due then.
    task idle(int n);
      command_t none;
      none = '0;
      if (n <= 64) begin
        repeat (n) step(0, none, 0, none);
      end else if (n <= 4000) begin
        repeat (16) step(0, none, 0, none);
        #(until_mc(mc_drive) + real'(n - 17) * mc_period);
      end else begin
        repeat (16) step(0, none, 0, none);
        #(400 * mc_period);
        io.trc_period = 20.0 * trc_period;
        io.apb_period = 10.0 * apb_period;
        #(until_mc(mc_drive) + real'(n - 817) * mc_period);
        io.trc_period = trc_period;
        io.apb_period = apb_period;
        #(until_mc(mc_drive) + 399.0 * mc_period);
      end
    endtask

    task send0(command_t c);
      step(1, c, 0, c);
    endtask

    task send1(command_t c);
      step(0, c, 1, c);
    endtask

    task send2(command_t c0, command_t c1);
      step(1, c0, 1, c1);
    endtask

    // Subchannel of the directed sequences: 0, 1, or 2 for both
    int directed_sub = 0;

    task send(command_t c);
      case (directed_sub)
        0: send0(c);
        1: send1(c);
        default: send2(c, c);
      endcase
    endtask

    // Distance d from the previous command of a directed sequence
    task after(int d, command_t c);
      idle(d - 1);
      send(c);
    endtask

    function command_entry_t last_entry(bit sub);
      for (int k = epoch.log.size() - 1; k >= 0; k--)
        if (epoch.log[k].sub == sub) return epoch.log[k];
      return '0;
    endfunction

    // Intent of a directed step, held against the reference model
    function void expect_bits(bit [15:0] set, bit [15:0] clear, string what);
      command_entry_t e;
      for (int s = 0; s < 2; s++) begin
        if (directed_sub != 2 && directed_sub != s) continue;
        e = last_entry(1'(s));
        if ((e.violations & set) != set || (e.violations & clear) != 0)
          fail($sformatf("directed step '%s': reference gives violations 0x%04h (%s)", what, e.violations, command_text(e)));
      end
    endfunction

    function bit [15:0] bit_of(int v);
      return 16'(1) << v;
    endfunction

    task run_traffic(int n);
      command_t c0;
      command_t c1;
      bit       v0;
      bit       v1;
      repeat (n) begin
        #(until_mc(mc_drive));
        if (taking_next()) begin
          v0 = traffic.next(0, next_ts(), c0);
          v1 = traffic.next(1, next_ts(), c1);
        end else begin
          v0 = 1'(bench_random());
          v1 = 1'(bench_random());
          c0 = junk_command();
          c1 = junk_command();
        end
        apply(v0, c0, v1, c1);
      end
    endtask

    // POLICY writes at random moments, with words that change filters and prediction. They
    // stay 100 cycles apart, and one at most falls into a trc_clk reset, because a policy
    // SYNC that still waits when the next write acts takes its word and keeps the earlier
    // time, and the model does not search for the time of the second write.
    task policy_writes(int count, int gap, bit either = 0);
      bit [7:0] words [6];
      words = '{8'hF7, 8'hB7, 8'hF5, 8'h73, 8'hFB, 8'hF6};
      repeat (count) begin
        wait_mc(100 + bench_below(gap));
        reg_write(A_POLICY, 32'(words[bench_below(6)]), 0, either);
      end
    endtask

    // ==========================================================================
    // Stream port
    // ==========================================================================
    // TREADY changes at its drive point, only when it has to
    function bit tready_due();
      return tready_mode >= 2 || io.m_axis_tready !== (tready_mode == 1);
    endfunction

    function void drive_tready();
      case (tready_mode)
        0: io.m_axis_tready = 0;
        1: io.m_axis_tready = 1;
        default: begin
          if (tready_run <= 0) begin
            io.m_axis_tready = bench_below(1000) < tready_permille;
            tready_run       = 1 + bench_below(tready_mode == 2 ? 3 : 24);
          end
          tready_run--;
        end
      endcase
    endfunction

    // The beat that the next rising edge takes, read at the falling edge
    function void trc_fall();
      if (!axi_checking) return;
      if (!io.trc_rst_n && trc_edge >= trc_assert_edge + 3 && io.m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is not 0 while trc_rst_n is asserted");
      if (io.trc_rst_n && trc_edge <= trc_first_high + 1 && io.m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid rose %0d trc_clk edges after trc_rst_n was sampled high",
                       trc_edge - trc_first_high));
      if (io.m_axis_tvalid === 1'bx) fail("m_axis_tvalid is unknown");
      // Netlist runs start from random register states, so no beat counts
      // until trc_rst_n has first been released.
      if (!trc_live) begin
        stalled = 0;
        return;
      end
      if (stalled && io.trc_rst_n && trc_assert_edge < stall_reset_edge) begin
        if (io.m_axis_tvalid !== 1'b1 || io.m_axis_tdata !== stalled_data || io.m_axis_tlast !== stalled_last)
          fail("a stalled beat changed or was withdrawn before it was taken");
      end
      stalled = 0;
      if (io.m_axis_tvalid === 1'b1) begin
        if (io.m_axis_tready) begin
          last_beat_edge = mc_edge;
          decoder.beat(io.m_axis_tdata, io.m_axis_tlast);
        end else begin
          stalled          = 1;
          stalled_data     = io.m_axis_tdata;
          stalled_last     = io.m_axis_tlast;
          stall_reset_edge = trc_edge;
        end
      end
    endfunction

    // ==========================================================================
    // Register port
    // ==========================================================================
    task apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error, input bit this_cycle = 0);
      int waits;
      while (apb_lock) @(posedge io.apb_clk);
      apb_lock = 1;
      if (!this_cycle) @(posedge io.apb_clk);
      #(apb_drive);
      io.apb_psel    = 1;
      io.apb_penable = 0;
      io.apb_pwrite  = write;
      io.apb_paddr   = address;
      io.apb_pwdata  = write ? wdata : bench_random();
      // A POLICY write can take effect from the first mc_clk edge after its setup phase is driven
      if (policy_write >= 0) decoder.writes[policy_write].lo = mc_edge + 1 - first_take;
      @(posedge io.apb_clk);
      #(apb_drive);
      io.apb_penable = 1;
      #(apb_sample - apb_drive);
      waits = 0;
      while (io.apb_pready !== 1'b1) begin
        waits++;
        if (waits > 1000) begin
          fail($sformatf("APB access to 0x%03h never completed", address));
          break;
        end
        @(posedge io.apb_clk);
        #(apb_sample);
      end
      rdata = io.apb_prdata;
      error = io.apb_pslverr;
      if (waits == 0) fail($sformatf("APB access to 0x%03h completed without a wait state", address));
      @(posedge io.apb_clk);
      #(apb_drive);
      io.apb_psel    = 0;
      io.apb_penable = 0;
      apb_lock    = 0;
    endtask

    // either accepts PSLVERR or none, for a write that may meet an mc_clk reset
    task reg_write(input bit [11:0] a, input bit [31:0] d, input bit want_error = 0, input bit either = 0);
      bit [31:0] unused;
      bit        error;
      bit        configuring;
      longint    lo;
      longint    hi;
      int        epoch_number;
      int        write_index;
      configuring = is_timing(a) || is_trigger(a);
      if (configuring) config_busy++;
      lo = mc_edge - first_take;
      epoch_number = epoch.number;
      if (a == A_POLICY) begin
        write_index  = decoder.policy_write_start(epoch.number, lo, d[15:0] & 16'h00FF);
        policy_write = write_index;
      end
      apb_access(1, a, d, unused, error);
      policy_write = -1;
      hi = mc_edge - first_take + 2;
      if (configuring) config_busy--;
      if (error !== want_error && !either)
        fail($sformatf("APB write to 0x%03h: PSLVERR %0d, expected %0d", a, error, want_error));
      if (a == A_POLICY) decoder.policy_write_end(write_index, hi, error || epoch.number != epoch_number);
      if (!error && epoch.number == epoch_number) register_written(a, d);
    endtask

    task reg_read(input bit [11:0] a, output bit [31:0] d, input bit want_error = 0);
      bit error;
      apb_access(0, a, 0, d, error);
      if (error !== want_error)
        fail($sformatf("APB read of 0x%03h: PSLVERR %0d, expected %0d", a, error, want_error));
      if (error && d !== 0) fail($sformatf("APB read of 0x%03h with PSLVERR returns 0x%08h", a, d));
    endtask

    task reg_expect(input bit [11:0] a, input bit [31:0] want);
      bit [31:0] d;
      reg_read(a, d);
      if (d !== want) fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", a, d, want));
    endtask

    task check_mirror(string where);
      foreach (mirror[a]) begin
        bit [31:0] d;
        reg_read(a, d);
        if (d !== mirror[a]) fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", where, a, d, mirror[a]));
      end
    endtask

    task set_timing(bit [11:0] a, int value);
      reg_write(a, 32'(value));
    endtask

    task restore_timing();
      for (int k = 0; k < 16; k++)
        if (mirror[A_T_RCD + 12'(4 * k)] != register_reset(A_T_RCD + 12'(4 * k)))
          reg_write(A_T_RCD + 12'(4 * k), register_reset(A_T_RCD + 12'(4 * k)));
    endtask

    // ==========================================================================
    // Resets
    // ==========================================================================
    // The port copies mc_rst_n at its input delay, so the edge R that first samples it
    // low follows from the time of the call. No pulse may show from R + 2 on.
    function void mc_assert();
      longint reset_edge;
      longint late [$];
      io.mc_rst_n = 0;
      mc_live  = 0;
      reset_edge = mc_edge + ($realtime - mc_rise_time <= io.mc_input_delay + 0.001 ? 1 : 2);
      trig_ignore_until = reset_edge + 1;
      foreach (trig_expect[e]) if (e > trig_ignore_until) late.push_back(e);
      foreach (late[k]) trig_expect.delete(late[k]);
    endfunction

    function void trc_assert();
      io.trc_rst_n = 0;
      trc_live  = 0;
      // Counted from the edge before the one that first samples the reset
      trc_assert_edge = trc_edge + ($realtime - trc_rise_time <= 0.901 ? 0 : 1);
      decoder.trc_reset_event();
    endfunction

    task mc_reset(real length = 160.0);
      #(until_mc(mc_drive));
      mc_assert();
      repeat (int'($ceil(length / mc_period))) #(until_mc(mc_drive));
      io.mc_rst_n = 1;
    endtask

    task trc_reset(real length = 160.0);
      @(posedge io.trc_clk);
      #(trc_drive);
      trc_assert();
      repeat (int'($ceil(length / trc_period))) @(posedge io.trc_clk);
      #(trc_drive);
      io.trc_rst_n = 1;
      decoder.trc_release_event(mc_live ? decoder.epochs.size() - 1 : decoder.epochs.size());
    endtask

    task apb_reset(real length = 160.0);
      @(posedge io.apb_clk);
      #(apb_drive);
      io.apb_rst_n = 0;
      apb_live  = 0;
      repeat (int'($ceil(length / apb_period))) @(posedge io.apb_clk);
      #(apb_drive);
      io.apb_rst_n = 1;
    endtask

    // All three at once, at any phase of the clocks
    task all_reset(real length = 160.0);
      mc_assert();
      trc_assert();
      io.apb_rst_n = 0;
      apb_live  = 0;
      #(length);
      io.mc_rst_n  = 1;
      io.trc_rst_n = 1;
      io.apb_rst_n = 1;
      decoder.trc_release_event(mc_live ? decoder.epochs.size() - 1 : decoder.epochs.size());
    endtask

    task mc_reset_wait(real length = 160.0);
      mc_reset(length);
      repeat (6) @(posedge io.apb_clk);
    endtask

    task wait_reset_sync(string where);
      longint start;
      start = mc_edge;
      while (decoder.active != decoder.epochs.size() - 1) begin
        idle(8);
        if (mc_edge - start > 4000) begin
          fail($sformatf("%s: no reset SYNC on the stream", where));
          return;
        end
      end
    endtask

    task wait_apb_served();
      while (!apb_live) @(posedge io.apb_clk);
      while (apb_edge < apb_first_high + 1) @(posedge io.apb_clk);
    endtask

    task initial_reset();
      tready_mode = 1;
      #200;
      @(posedge io.apb_clk);
      #(apb_drive);
      io.apb_rst_n = 1;
      @(posedge io.trc_clk);
      #(trc_drive);
      io.trc_rst_n = 1;
      decoder.trc_release_event(mc_live ? decoder.epochs.size() - 1 : decoder.epochs.size());
      #(until_mc(mc_drive));
      io.mc_rst_n = 1;
      idle(4);
      wait_reset_sync("initial reset");
      wait_apb_served();
    endtask

    // ==========================================================================
    // Settling and common checks
    // ==========================================================================
    task settle(string where);
      longint start;
      tready_mode = 1;
      start = mc_edge;
      forever begin
        idle(32);
        if (mc_edge - last_beat_edge > longint'(idle_close) + 300 && mc_edge - start > 200) break;
        if (mc_edge - start > 60000) begin
          fail($sformatf("%s: the stream does not settle", where));
          break;
        end
      end
      decoder.check_settled(where);
    endtask

    task check_counters(string where);
      bit [31:0] records;
      bit [31:0] losses;
      bit [31:0] packets;
      reg_expect(A_COUNT_COMMAND0, 32'(epoch.commands[0]));
      reg_expect(A_COUNT_COMMAND1, 32'(epoch.commands[1]));
      reg_expect(A_COUNT_PREDICTED0, 32'(epoch.former.predicted[0]));
      reg_expect(A_COUNT_PREDICTED1, 32'(epoch.former.predicted[1]));
      reg_expect(A_COUNT_ERROR, 32'(epoch.former.errors));
      reg_read(A_COUNT_RECORD, records);
      reg_read(A_COUNT_LOSS, losses);
      reg_read(A_COUNT_PACKET, packets);
      if (longint'(records) + longint'(losses) != epoch.former.formed)
        fail($sformatf("%s: COUNT_RECORD %0d + COUNT_LOSS %0d, %0d records were formed", where, records, losses, epoch.former.formed));
      if (longint'(losses) != epoch.dropped)
        fail($sformatf("%s: COUNT_LOSS %0d, the SYNC records count %0d", where, losses, epoch.dropped));
      if (!epoch.flushed && longint'(packets) != epoch.packets)
        fail($sformatf("%s: COUNT_PACKET %0d, %0d packets arrived", where, packets, epoch.packets));
      if (epoch.flushed && longint'(packets) < epoch.packets)
        fail($sformatf("%s: COUNT_PACKET %0d, %0d packets arrived", where, packets, epoch.packets));
      reg_expect(A_STATUS, 32'h1);
    endtask

    function bit find_seen(longint ts, bit sub, output trace_record_t r);
      for (int k = decoder.seen.size() - 1; k >= 0; k--)
        if (decoder.seen[k].kind != REC_SYNC && decoder.seen[k].ts == ts && decoder.seen[k].sub == sub) begin
          r = decoder.seen[k];
          return 1;
        end
      r = '0;
      return 0;
    endfunction

    // A decoded record, held against a hand-written expectation
    function void expect_record(string what, longint ts, bit sub, bit [3:0] kind,
                                          bit pend_pre, bit pend_act, bit has_row);
      trace_record_t r;
      if (!find_seen(ts, sub, r)) begin
        fail($sformatf("%s: no record decoded at %0d on subchannel %0d", what, ts, sub));
        return;
      end
      if (r.kind != kind || r.pend_pre != pend_pre || r.pend_act != pend_act || r.has_row != has_row)
        fail($sformatf("%s: decoded %s", what, record_text(r)));
    endfunction

    task finish_test();
      settle("end of test");
      $display("FIGURE cycles %0d", mc_edge);
      $display("%s: %0d mc_clk cycles, %0d commands, %0d packets (%0d cut), %0d records, SYNC reset %0d loss %0d policy %0d idle %0d flush %0d, dropped %0d",
               test_name, mc_edge, epoch.commands[0] + epoch.commands[1], decoder.packets, decoder.cut_packets, decoder.records,
               decoder.sync_count[REASON_RESET], decoder.sync_count[REASON_LOSS], decoder.sync_count[REASON_POLICY],
               decoder.sync_count[REASON_IDLE], decoder.sync_count[REASON_FLUSH], decoder.dropped_total);
      if (failures == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d failures", failures);
      $finish;
    endtask

    // ==========================================================================
    // Command shorthands
    // ==========================================================================
    function command_t act(bit r, bit [2:0] g, bit [1:0] i, bit [17:0] row);
      return make_command(OP_ACT, r, g, i, row);
    endfunction

    function command_t rd(bit r, bit [2:0] g, bit [1:0] i, bit [10:0] col = 11'h010);
      return make_command(OP_RD, r, g, i, 0, col);
    endfunction

    function command_t rda(bit r, bit [2:0] g, bit [1:0] i, bit [10:0] col = 11'h020);
      return make_command(OP_RDA, r, g, i, 0, col);
    endfunction

    function command_t wr(bit r, bit [2:0] g, bit [1:0] i, bit [10:0] col = 11'h030);
      return make_command(OP_WR, r, g, i, 0, col);
    endfunction

    function command_t wra(bit r, bit [2:0] g, bit [1:0] i, bit [10:0] col = 11'h040);
      return make_command(OP_WRA, r, g, i, 0, col);
    endfunction

    function command_t pre(bit r, bit [2:0] g, bit [1:0] i);
      return make_command(OP_PREPB, r, g, i);
    endfunction

    function command_t presb(bit r, bit [1:0] i, bit [2:0] g = 0);
      return make_command(OP_PRESB, r, g, i);
    endfunction

    function command_t preab(bit r, bit [2:0] g = 0, bit [1:0] i = 0);
      return make_command(OP_PREAB, r, g, i);
    endfunction

    function command_t refab(bit r, bit [2:0] g = 0, bit [1:0] i = 0);
      return make_command(OP_REFAB, r, g, i);
    endfunction

    function command_t refsb(bit r, bit [1:0] i, bit [2:0] g = 0);
      return make_command(OP_REFSB, r, g, i);
    endfunction

    function command_t other(bit [3:0] op, bit r = 0, bit [2:0] g = 0, bit [1:0] i = 0);
      return make_command(op, r, g, i);
    endfunction

    // ==========================================================================
    // Test: sustained workload
    // ==========================================================================
    task test_workload();
      longint   window_lo;
      longint   window_hi;
      longint   reproduced;
      real      per_cycle;
      command_t c0;
      command_t c1;
      bit       v0;
      bit       v1;
      int       closing [2];
      int       pending;
      initial_reset();
      reg_write(A_POLICY, 32'h0000_00F7);
      idle(16);
      traffic = new(seed);
      traffic.dram = epoch.dram;
      traffic.restart(next_ts());
      tready_mode     = 3;
      tready_permille = 960;

      // Sustained window, both subchannels in every cycle
      for (int k = 0; k < 12000; k++) begin
        #(until_mc(mc_drive));
        if (k == 0) window_lo = next_ts();
        window_hi = next_ts();
        v0 = traffic.next(0, next_ts(), c0);
        v1 = traffic.next(1, next_ts(), c1);
        if (!v0 || !v1) fail("workload left a subchannel without a command");
        apply(v0, c0, v1, c1);
      end

      // One full record per bank carries out the last pending flags and counts
      closing[0] = 0;
      closing[1] = 0;
      pending    = 128;
      while (pending > 0) begin
        #(until_mc(mc_drive));
        v0 = 0;
        v1 = 0;
        for (int s = 0; s < 2; s++) begin
          command_t c;
          bit       v;
          int       b;
          v = 0;
          if (closing[s] < 64) begin
            b = (closing[s] % 2) * 32 + closing[s] / 2;
            if (epoch.dram.open[s][b]) c = rd(1'(b >> 5), 3'(b >> 2), 2'(b));
            else c = act(1'(b >> 5), 3'(b >> 2), 2'(b), 18'h3FFFF - 18'(b));
            if (epoch.dram.check(1'(s), c.op, c.rank, c.bg, c.bank, next_ts()) == 0) begin
              v = 1;
              closing[s]++;
              pending--;
            end
          end
          if (s == 0) begin
            v0 = v;
            c0 = c;
          end else begin
            v1 = v;
            c1 = c;
          end
        end
        apply(v0, c0, v1, c1);
      end
      settle("workload");

      reproduced = epoch.reproduced(window_lo, window_hi);
      per_cycle  = real'(reproduced) / real'(window_hi - window_lo + 1);
      if (decoder.last_loss_ts >= window_lo) fail($sformatf("the workload lost records, SYNC at %0d", decoder.last_loss_ts));
      if (reproduced != 2 * (window_hi - window_lo + 1)) begin
        fail($sformatf("workload: %0d of %0d commands reproduced", reproduced, 2 * (window_hi - window_lo + 1)));
        epoch.list_unmatched(window_lo, window_hi, 10);
      end
      $display("workload: %0d cycles from timestamp %0d, %0d commands reproduced, %0d fallback commands, %0d predicted",
               window_hi - window_lo + 1, window_lo, reproduced, traffic.fallbacks,
               epoch.former.predicted[0] + epoch.former.predicted[1]);
      $display("FIGURE commands_per_cycle %0.4f", per_cycle);
      $display("FIGURE workload_start_ns %0.1f", real'(window_lo + first_take) * mc_period);
      $display("FIGURE workload_end_ns %0.1f", real'(window_hi + first_take) * mc_period);
      check_counters("workload");
      finish_test();
    endtask

    // ==========================================================================
    // Test: random back-pressure
    // ==========================================================================
    task test_backpressure();
      longint phase_start;
      initial_reset();
      reg_write(A_POLICY, 32'h0000_00F7);
      traffic = new(seed * 7 + 3);
      traffic.dram           = epoch.dram;
      traffic.idle_permille  = 150;
      traffic.fault_permille = 40;
      traffic.restart(next_ts());

      // Short and long random stalls, with POLICY writes
      tready_permille = 500;
      tready_mode     = 2;
      fork
        run_traffic(2500);
        policy_writes(6, 200);
      join
      tready_mode     = 3;
      tready_permille = 400;
      fork
        run_traffic(2500);
        policy_writes(6, 200);
      join

      // Stall long enough to fill the buffer and lose records, then POLICY writes during
      // the losses of the recovery
      phase_start = next_ts();
      tready_mode = 0;
      run_traffic(2500);
      tready_mode     = 3;
      tready_permille = 700;
      fork
        run_traffic(1500);
        policy_writes(5, 150);
      join
      traffic.fault_permille = 0;
      run_traffic(300);
      settle("backpressure");
      if (decoder.last_loss_ts < phase_start) fail("backpressure: the long stall lost no record");
      check_counters("backpressure");
      finish_test();
    endtask

    // ==========================================================================
    // Test: resets
    // ==========================================================================
    task test_resets();
      bit [31:0] d;
      longint    ts;
      bit        error;
      initial_reset();
      decoder.capture = 1;
      traffic = new(seed * 11 + 5);
      traffic.dram = epoch.dram;
      traffic.fault_permille = 10;
      traffic.restart(next_ts());

      // mc_clk reset alone with open banks (DR-3)
      directed_sub = 0;
      send(act(0, 1, 2, 18'h1A2B));
      after(2, act(1, 4, 0, 18'h0BEEF));
      idle(20);
      send(rd(0, 1, 2));
      after(4, rd(1, 4, 0));
      fork
        run_traffic(700);
        begin
          wait_mc(200);
          mc_reset(400.0);
        end
        begin
          wait (!io.mc_rst_n);
          repeat (3) @(posedge io.apb_clk);
          reg_read(A_ID, d, 1);
          reg_write(A_POLICY, 32'h0000_0003, 1);
          // Deep in the reset, once the bridge has seen the mc_clk side leave
          // its ready state
          repeat (8) @(posedge io.apb_clk);
          if (io.mc_rst_n) fail("the mc_clk reset ended before the late accesses");
          reg_read(A_ID, d, 1);
          reg_write(A_POLICY, 32'h0000_0005, 1);
          if (io.mc_rst_n) fail("the mc_clk reset ended during the late accesses");
        end
      join
      settle("mc_clk reset in traffic");
      reg_expect(A_POLICY, 32'h0000_00F6);

      // Violations in the last cycles before the reset, then commands at the first edges after it
      send0(act(0, 2, 0, 18'h00020));
      for (int k = 0; k < 4; k++) send2(act(0, 2, 0, 18'h00020), act(1, 3'(k), 1, 18'h00021));
      mc_reset();
      send0(act(0, 7, 3, 18'h00077));
      if (epoch.log.size() != 0) fail("a command at E + 1 after the mc_clk reset was taken");
      send0(rd(0, 1, 2));
      ts = last_ts[0];
      if (ts != 0) fail($sformatf("the first command after the mc_clk reset has timestamp %0d", ts));
      after(4, rd(1, 4, 0));
      after(2, pre(0, 1, 2));
      after(13, act(0, 1, 2, 18'h1A2B));
      after(13, rd(0, 1, 2));
      wait_reset_sync("first edge after mc_clk reset");
      settle("first edge after mc_clk reset");
      if (decoder.seen.size() == 0 || decoder.seen[0].kind != REC_SYNC || decoder.seen[0].reasons != 5'(1) << REASON_RESET)
        fail($sformatf("SYNC after an mc_clk reset alone: %s", decoder.seen.size() ? record_text(decoder.seen[0]) : "none"));
      begin
        trace_record_t r;
        if (!find_seen(0, 0, r) || r.kind != REC_CMD || r.op != OP_RD || !r.row_unknown || r.has_row)
          fail($sformatf("RD to a bank left open by the mc_clk reset: %s", record_text(r)));
      end

      // trc_clk reset alone in traffic, beat taken in the first cycle, POLICY written across it
      fork
        run_traffic(600);
        begin
          wait_mc(250);
          trc_reset();
          tready_mode = 1;
        end
        policy_writes(1, 300);
      join
      settle("trc_clk reset in traffic");
      if (decoder.sync_count[REASON_FLUSH] == 0) fail("trc_clk reset gave no flush SYNC");

      // apb_clk reset alone: registers keep their values
      reg_write(A_IDLE_CLOSE, 32'h0000_0055);
      reg_write(A_T_RTP, 32'h0000_0007);
      reg_write(A_TRIG + 12'h01C, 32'h0000_1234);
      fork
        begin
          @(posedge io.apb_clk);
          #(apb_drive);
          apb_lock    = 1;
          io.apb_psel    = 1;
          io.apb_penable = 0;
          io.apb_pwrite  = 1;
          io.apb_paddr   = A_TRIG + 12'h01C;
          io.apb_pwdata  = 32'h0000_4321;
          @(posedge io.apb_clk);
          #(apb_drive);
          io.apb_penable = 1;
          @(posedge io.apb_clk);
          #(apb_drive);
          io.apb_rst_n = 0;
          apb_live  = 0;
          @(posedge io.apb_clk);
          #(apb_drive);
          io.apb_psel    = 0;
          io.apb_penable = 0;
          apb_lock    = 0;
          repeat (14) @(posedge io.apb_clk);
          #(apb_drive);
          if (io.apb_pready === 1'b1) fail("apb_pready is 1 during the apb_clk reset");
          io.apb_rst_n = 1;
        end
        run_traffic(300);
      join
      // Setup phase sampled at E + 2
      while (!apb_live || apb_edge < apb_first_high + 1) begin
        @(posedge io.apb_clk);
        #0.1;
      end
      begin
        bit [31:0] id;
        bit        error;
        apb_access(0, A_ID, 0, id, error, 1);
        if (error || id !== ID_VALUE)
          fail($sformatf("first APB access after apb_clk reset: PSLVERR %0d, ID 0x%08h", error, id));
      end
      reg_read(A_TRIG + 12'h01C, d);
      if (d != 32'h1234 && d != 32'h4321) fail($sformatf("TRIG1_ROW reads 0x%08h after an interrupted write", d));
      mirror[A_TRIG + 12'h01C] = d;
      check_mirror("apb_clk reset");
      reg_write(A_IDLE_CLOSE, 32'h0000_0040);
      reg_write(A_T_RTP, 32'h0000_0006);
      reg_write(A_TRIG + 12'h01C, 32'h0);

      // Random mixes of resets from random states, in traffic, with POLICY written across
      // them unless apb_rst_n is among them
      for (int k = 0; k < 6; k++) begin
        int mix;
        mix = 1 + bench_below(7);
        tready_mode     = 3;
        tready_permille = 300 + bench_below(600);
        mix_done        = 0;
        fork
          begin
            while (!mix_done) run_traffic(1);
          end
          begin
            wait_mc(100 + bench_below(150));
            fork
              begin
                if (mix[0]) mc_reset(160.0 + real'(bench_below(60)));
              end
              begin
                if (mix[1]) trc_reset(160.0 + real'(bench_below(60)));
              end
              begin
                if (mix[2]) apb_reset(160.0 + real'(bench_below(60)));
              end
              begin
                if (!mix[2]) policy_writes(1, 200, 1);
              end
            join
            tready_mode = 1;
            wait_mc(60);
            mix_done = 1;
          end
        join
        if (mix[0]) wait_reset_sync("random reset mix");
        run_traffic(200);
        settle($sformatf("random reset mix %0d", mix));
      end

      // All three together at the minimum length, in traffic
      fork
        run_traffic(450);
        begin
          wait_mc(150);
          all_reset();
        end
      join
      wait_reset_sync("all resets together");
      run_traffic(300);
      settle("all resets together");
      check_counters("all resets together");

      // The reset with every register loaded (DR-11)
      for (int k = 0; k < 16; k++) reg_write(A_T_RCD + 12'(4 * k), 32'(5 + k));
      for (int k = 0; k < 16; k++) reg_write(A_TRIG + 12'(4 * k), 32'hFFFF_FFFF);
      reg_write(A_IDLE_CLOSE, 32'h0000_0100);
      reg_write(A_POLICY, 32'h0000_00F7);
      tready_mode = 0;
      run_traffic(500);
      mc_reset();
      tready_mode = 1;
      idle(20);
      wait_reset_sync("reset with loaded registers");
      for (int a = 0; a < 12'h124; a += 4)
        if (register_known(12'(a))) reg_expect(12'(a), expected_value(12'(a)));
      run_traffic(400);
      settle("reset with loaded registers");
      check_counters("reset with loaded registers");
      finish_test();
    endtask

    // ==========================================================================
    // Test: resets across a packet transfer and under back-pressure (DR-1)
    // ==========================================================================
    task fill_fifo(int n);
      tready_mode = 0;
      run_traffic(n);
    endtask

    task test_reset_sweep();
      bit [31:0] d;
      initial_reset();
      traffic = new(seed * 13 + 1);
      traffic.dram = epoch.dram;
      traffic.restart(next_ts());

      // Each reset alone, asserted k trc_clk cycles into a transfer
      for (int which = 0; which < 2; which++) begin
        for (int k = 0; k < 8; k++) begin
          fill_fifo(250);
          fork
            run_traffic(400);
            begin
              @(posedge io.trc_clk);
              #(trc_drive);
              tready_mode   = 1;
              io.m_axis_tready = 1;
              repeat (k) @(posedge io.trc_clk);
              if (which == 0) trc_reset();
              else mc_reset();
            end
          join
          if (which == 1) wait_reset_sync("mc_clk reset in a transfer");
          run_traffic(150);
          settle($sformatf("%s reset %0d cycles into a transfer", which == 0 ? "trc_clk" : "mc_clk", k));
        end
        if (which == 0 && decoder.cut_packets == 0) fail("no trc_clk reset of the sweep cut a packet");
      end

      // Each reset alone with TREADY low and the FIFO full
      for (int which = 0; which < 2; which++) begin
        fill_fifo(600);
        fork
          run_traffic(300);
          begin
            wait_mc(50);
            if (which == 0) trc_reset();
            else mc_reset();
            wait_mc(30);
            tready_mode = 1;
          end
        join
        if (which == 1) wait_reset_sync("mc_clk reset with the FIFO full");
        run_traffic(200);
        settle($sformatf("%s reset with the FIFO full", which == 0 ? "trc_clk" : "mc_clk"));
      end

      // trc_clk reset with 200 packets buffered: the loss comes before any later record
      tready_mode = 0;
      traffic.fault_permille = 200;
      for (int k = 0; k < 40; k++) begin
        run_traffic(100);
        reg_read(A_STATUS, d);
        if (d[24:16] >= 200) break;
      end
      if (d[24:16] < 200) fail($sformatf("trace buffer holds %0d packets, 200 were wanted", d[24:16]));
      traffic.fault_permille = 0;
      fork
        run_traffic(300);
        begin
          wait_mc(20);
          trc_reset();
          tready_mode = 1;
        end
      join
      run_traffic(100);
      settle("trc_clk reset with 200 packets buffered");
      reg_expect(A_STATUS, 32'h1);
      finish_test();
    endtask

    // ==========================================================================
    // Test: history times over 2^16 cycles (DR-2)
    // ==========================================================================
    task pause(longint moment);
      if (next_ts() < moment) idle(int'(moment - next_ts()));
    endtask

    // Directed commands by timestamp, one per subchannel and cycle
    command_t planned [2][longint];
    longint   planned_moments [$];

    function void plan(bit sub, longint moment, command_t c);
      if (planned[sub].exists(moment)) fail($sformatf("two directed commands at %0d on subchannel %0d", moment, sub));
      planned[sub][moment] = c;
      planned_moments.push_back(moment);
    endfunction

    task send_planned();
      longint   moments [$];
      command_t none;
      none = '0;
      planned_moments.sort();
      moments = planned_moments.unique();
      foreach (moments[k]) begin
        pause(moments[k] - 1);
        step(planned[0].exists(moments[k]), planned[0].exists(moments[k]) ? planned[0][moments[k]] : none,
             planned[1].exists(moments[k]), planned[1].exists(moments[k]) ? planned[1][moments[k]] : none);
        for (int s = 0; s < 2; s++)
          if (planned[s].exists(moments[k]) && last_ts[s] != moments[k])
            fail($sformatf("command due at %0d on subchannel %0d is taken at %0d", moments[k], s, last_ts[s]));
      end
      planned[0].delete();
      planned[1].delete();
      planned_moments.delete();
    endtask

    function command_entry_t entry_at(bit sub, longint ts);
      for (int k = epoch.log.size() - 1; k >= 0; k--)
        if (epoch.log[k].sub == sub && epoch.log[k].ts == ts) return epoch.log[k];
      fail($sformatf("no command taken at %0d on subchannel %0d", ts, sub));
      return '0;
    endfunction

    // tFAW against an ACT 2^16 + 3 cycles old. Stamps are registered two edges after their
    // command, so the command at k x 2^14 - 2 meets epoch boundary k. On a boundary, one kind
    // of chain shifts a saturated age count and the other takes a count from 2 to 3, and
    // every subchannel and every rank runs one of each.
    task faw_across_wrap();
      longint start;
      longint phase;
      longint boundary;
      longint last [2][2];
      start = next_ts() + 100;
      phase = (start + 2) % CHECK_SPAN;
      if (phase < 16) start += 16 - phase;
      if (phase > CHECK_SPAN - 64) start += CHECK_SPAN - phase + 16;
      boundary = start - (start + 2) % CHECK_SPAN + CHECK_SPAN;

      for (int s = 0; s < 2; s++) begin
        for (int r = 0; r < 2; r++) begin
          bit     saturated;
          longint times [5];
          saturated = (s + r) % 2 == 1;
          times[0]  = start + 2 * r;
          if (saturated) begin
            times[1] = boundary + 3 * CHECK_SPAN;
            times[2] = times[1] + 4;
            times[3] = times[1] + 8;
          end else begin
            times[1] = times[0] + 8;
            times[2] = boundary + 2 * CHECK_SPAN;
            times[3] = times[2] + 8;
          end
          times[4] = times[0] + IDLE_SPAN + 3;
          for (int k = 0; k < 5; k++)
            plan(1'(s), times[k], act(1'(r), 3'(k), 2, 18'h2F000 + 18'(8 * r + k)));
          last[s][r] = times[4];
        end
      end
      send_planned();

      for (int s = 0; s < 2; s++) begin
        for (int r = 0; r < 2; r++) begin
          command_entry_t e;
          e = entry_at(1'(s), last[s][r]);
          if (e.violations != 0)
            fail($sformatf("directed step 'ACT 2^16 + 3 cycles after the fourth latest': reference gives violations 0x%04h (%s)",
                           e.violations, command_text(e)));
        end
      end
    endtask

    task test_history();
      longint write_ts;
      longint point;
      initial_reset();
      directed_sub = 2;

      // Stale history from before an mc_clk reset is never trusted
      send(act(0, 0, 1, 18'h00100));
      after(13, wr(0, 0, 1));
      after(13, act(1, 2, 0, 18'h00200));
      after(4, rd(1, 2, 0));
      mc_reset();
      send(pre(0, 0, 1));
      expect_bits(0, 16'hFFFF, "PRE after reset");
      after(2, act(1, 2, 0, 18'h00201));
      expect_bits(0, 16'hFFFF, "ACT after reset");
      after(2, rd(1, 2, 0));
      expect_bits(bit_of(V_TRCD), 0, "RD two cycles after ACT");
      wait_reset_sync("history reset");

      // Bank A written once, then only ACT, RD and PRE
      pause(100);
      send(act(0, 3, 1, 18'h0A0A0));
      after(20, wr(0, 3, 1));
      write_ts = last_ts[0];
      after(40, pre(0, 3, 1));
      expect_bits(0, bit_of(V_TWR), "PRE after WR");

      // Bank B open for more than 2^16 cycles, bank C idle for as long
      after(5, act(0, 5, 2, 18'h0B0B0));
      after(20, rd(0, 5, 2));
      after(2, act(0, 6, 3, 18'h0C0C0));
      after(30, pre(0, 6, 3));
      // Rank 1 history: four ACTs, a column command and a REFab
      after(10, refab(1));
      after(240, act(1, 0, 0, 18'h10000));
      after(2, act(1, 1, 0, 18'h10001));
      after(2, act(1, 2, 0, 18'h10002));
      after(2, act(1, 3, 0, 18'h10003));
      after(13, rd(1, 3, 0));

      for (int k = 1; k <= 4; k++) begin
        // Keep bank A busy below 2^14 cycles between write-backs
        point = write_ts + longint'(k) * CHECK_SPAN;
        pause(point - 8200);
        send(act(0, 3, 1, 18'h0A0A0));
        after(20, rd(0, 3, 1));
        after(20, pre(0, 3, 1));
        expect_bits(0, 16'hFFFF, "PRE between wrap points");
        pause(point - 45);
        send(act(0, 3, 1, 18'h0A0A0));
        after(20, rd(0, 3, 1));
        pause(point + 3);
        send(pre(0, 3, 1));
        expect_bits(0, 16'hFFFF, $sformatf("PRE at wrap point %0d", k));
      end

      // Wrap of the open bank and of the idle bank
      point = write_ts + 4 * CHECK_SPAN + 200;
      pause(point);
      send(rd(0, 5, 2));
      expect_bits(0, 16'hFFFF, "RD to a bank opened 2^16 cycles earlier");
      after(30, act(0, 6, 3, 18'h0C0C0));
      expect_bits(0, 16'hFFFF, "ACT to a bank idle for 2^16 cycles");
      after(4, act(1, 0, 1, 18'h10010));
      expect_bits(0, 16'hFFFF, "ACT in a rank idle for 2^16 cycles");
      after(2, act(1, 3, 1, 18'h10013));
      after(13, rd(1, 3, 1));
      expect_bits(0, 16'hFFFF, "RD in a rank idle for 2^16 cycles");

      // A real violation still shows after the wraps
      after(4, wr(0, 3, 1, 11'h7));
      expect_bits(bit_of(V_STATE), 0, "WR to a closed bank");
      after(13, act(0, 3, 1, 18'h0A0A0));
      after(13, wr(0, 3, 1));
      after(29, pre(0, 3, 1));
      expect_bits(bit_of(V_TWR), 0, "PRE 29 cycles after WR");

      faw_across_wrap();
      finish_test();
    endtask

    // ==========================================================================
    // Test: all-bank and same-bank commands (DR-4)
    // ==========================================================================
    task test_multibank();
      initial_reset();
      for (int pass = 0; pass < 2; pass++) begin
        directed_sub = pass;
        idle(300);

        // PREab then ACT to bank 9 inside and outside tRP
        send(act(0, 2, 1, 18'h00009));
        after(30, pre(0, 2, 1));
        after(30, act(0, 2, 2, 18'h0000A));
        after(30, preab(0));
        expect_bits(0, 16'hFFFF, "PREab");
        after(5, act(0, 2, 1, 18'h00009));
        expect_bits(bit_of(V_TRP), 0, "ACT 5 cycles after PREab");
        after(8, act(0, 3, 1, 18'h00019));
        expect_bits(0, bit_of(V_TRP), "ACT 13 cycles after PREab");

        // PREpb then REFab inside and outside tRP
        after(40, pre(0, 2, 1));
        after(4, preab(0));
        after(30, pre(0, 3, 1));
        after(5, refab(0));
        expect_bits(bit_of(V_TRP), 0, "REFab 5 cycles after PREpb");
        after(300, pre(1, 0, 0));
        after(13, refab(1));
        expect_bits(0, bit_of(V_TRP) | bit_of(V_STATE), "REFab 13 cycles after PREpb");

        // REFab then ACT inside and outside tRFC, other rank free
        after(235, act(1, 1, 1, 18'h00111));
        expect_bits(bit_of(V_TRFC), 0, "ACT 235 cycles after REFab");
        after(1, act(0, 1, 1, 18'h00011));
        expect_bits(0, bit_of(V_TRFC), "ACT to the other rank after REFab");
        after(4, pre(0, 1, 1));
        after(40, act(1, 5, 1, 18'h00151));
        expect_bits(0, bit_of(V_TRFC), "ACT 276 cycles after REFab");

        // PREsb per index: tRP for the index, none for another index
        after(30, presb(0, 1));
        after(5, act(0, 5, 1, 18'h00051));
        expect_bits(bit_of(V_TRP), 0, "ACT of the index 5 cycles after PREsb");
        after(4, act(0, 6, 2, 18'h00062));
        expect_bits(0, bit_of(V_TRP), "ACT of another index after PREsb");

        // PREsb tRAS per index: index 0 open for 100 cycles, index 1 just opened
        after(40, pre(0, 6, 2));
        after(13, presb(0, 2));
        for (int g = 0; g < 8; g++) after(3, act(0, 3'(g), 0, 18'h00200 + 18'(g)));
        idle(100);
        send(act(0, 4, 1, 18'h00341));
        after(4, presb(0, 0));
        expect_bits(0, bit_of(V_TRAS), "PREsb of index 0, 4 cycles after an ACT of index 1");
        after(2, presb(0, 1));
        expect_bits(bit_of(V_TRAS), 0, "PREsb of index 1, 6 cycles after its ACT");
        after(3, rd(0, 4, 1));
        expect_bits(bit_of(V_STATE), 0, "RD to a bank closed by PREsb");

        // PREsb tRTP and tWR per index
        after(30, act(0, 0, 2, 18'h00402));
        after(13, rd(0, 0, 2));
        after(3, presb(0, 3));
        expect_bits(0, bit_of(V_TRTP), "PREsb of another index after RD");
        after(1, presb(0, 2));
        expect_bits(bit_of(V_TRTP), 0, "PREsb 4 cycles after RD of the index");
        after(30, act(0, 0, 3, 18'h00403));
        after(13, wr(0, 0, 3));
        after(20, presb(0, 3));
        expect_bits(bit_of(V_TWR), 0, "PREsb 20 cycles after WR of the index");

        // PREab tRAS, tRTP and tWR
        after(40, act(1, 2, 2, 18'h01222));
        after(13, wr(1, 2, 2));
        after(4, preab(1));
        expect_bits(bit_of(V_TRAS) | bit_of(V_TWR), 0, "PREab after ACT and WR");
        after(40, act(1, 3, 3, 18'h01333));
        after(13, rd(1, 3, 3));
        after(2, preab(1));
        expect_bits(bit_of(V_TRTP), bit_of(V_TWR), "PREab 2 cycles after RD");

        // Per-bank time against the rank time for ACT
        after(60, pre(1, 4, 0));
        after(20, preab(1));
        after(5, act(1, 4, 0, 18'h01400));
        expect_bits(bit_of(V_TRP), 0, "ACT 5 cycles after PREab, 25 after its PREpb");

        // REFsb per index: tRFCsb for the index only, state for the index only
        after(60, preab(0));
        after(20, refsb(0, 2));
        expect_bits(0, 16'hFFFF, "REFsb after PREab");
        after(50, act(0, 3, 2, 18'h00532));
        expect_bits(bit_of(V_TRFC), 0, "ACT of the index 50 cycles after REFsb");
        after(2, act(0, 3, 3, 18'h00533));
        expect_bits(0, bit_of(V_TRFC), "ACT of another index after REFsb");
        after(2, refsb(0, 1));
        expect_bits(0, bit_of(V_STATE) | bit_of(V_TRFC), "REFsb of a closed index beside open banks");
        after(2, refsb(0, 2));
        expect_bits(bit_of(V_TRFC) | bit_of(V_STATE), 0, "REFsb of the index again, bank open");
        after(2, refsb(0, 0));
        expect_bits(0, bit_of(V_TRFC), "REFsb of index 0 after REFsb of other indices");
        after(2, refab(0));
        expect_bits(bit_of(V_TRFC) | bit_of(V_STATE), 0, "REFab after REFsb, banks open");
        after(104, refsb(0, 3));
        expect_bits(bit_of(V_TRFC), 0, "REFsb 104 cycles after REFab");
        after(140, refsb(0, 1));
        expect_bits(0, bit_of(V_TRFC), "REFsb 244 cycles after REFab");
        after(4, rd(0, 3, 3));
        expect_bits(bit_of(V_STATE), 0, "RD to a bank closed by REFsb");
        after(4, rd(0, 3, 1));
        expect_bits(bit_of(V_STATE), 0, "RD to a bank closed by REFab");
      end

      // tRAS at other values, per bank, per index and per rank
      directed_sub = 2;
      idle(100);
      for (int k = 0; k < 2; k++) begin
        int limit;
        limit = k == 0 ? 29 : 31;
        set_timing(A_T_RAS, limit);
        idle(40);
        send(act(0, 1, 3, 18'h00713));
        after(limit - 1, pre(0, 1, 3));
        expect_bits(bit_of(V_TRAS), 0, $sformatf("PREpb %0d cycles after ACT", limit - 1));
        after(14, act(0, 2, 3, 18'h00723));
        after(limit, pre(0, 2, 3));
        expect_bits(0, 16'hFFFF, $sformatf("PREpb %0d cycles after ACT", limit));
        for (int r = 0; r < 2; r++)
          for (int i = 0; i < 4; i++) begin
            after(14, act(1'(r), 3, 2'(i), 18'h00730 + 18'(i)));
            after(limit - 1, presb(1'(r), 2'(i)));
            expect_bits(bit_of(V_TRAS), 0, $sformatf("PREsb %0d cycles after ACT", limit - 1));
            after(14, act(1'(r), 4, 2'(i), 18'h00740 + 18'(i)));
            after(limit, presb(1'(r), 2'(i)));
            expect_bits(0, 16'hFFFF, $sformatf("PREsb %0d cycles after ACT", limit));
            after(14, act(1'(r), 5, 2'(i), 18'h00750 + 18'(i)));
            after(limit - 1, preab(1'(r)));
            expect_bits(bit_of(V_TRAS), 0, $sformatf("PREab %0d cycles after ACT", limit - 1));
            after(14, act(1'(r), 6, 2'(i), 18'h00760 + 18'(i)));
            after(limit, preab(1'(r)));
            expect_bits(0, 16'hFFFF, $sformatf("PREab %0d cycles after ACT", limit));
          end
      end
      idle(20);
      restore_timing();
      refresh_interval();
      finish_test();
    endtask

    // ==========================================================================
    // Test: same-bank commands at distances 1 to 3 and every rule at its limit (DR-12)
    // ==========================================================================
    task rule_sweep();
      // tRCD
      send(act(0, 0, 0, 18'h00001));
      after(12, rd(0, 0, 0));
      expect_bits(bit_of(V_TRCD), 0, "RD 12 cycles after ACT");
      after(2, act(0, 1, 0, 18'h00002));
      after(13, rd(0, 1, 0));
      expect_bits(0, bit_of(V_TRCD), "RD 13 cycles after ACT");
      // tRAS
      after(2, act(0, 2, 0, 18'h00003));
      after(25, pre(0, 2, 0));
      expect_bits(bit_of(V_TRAS), 0, "PRE 25 cycles after ACT");
      after(2, pre(0, 1, 0));
      expect_bits(0, bit_of(V_TRAS), "PRE 28 cycles after ACT");
      // tRP
      after(12, act(0, 1, 0, 18'h00002));
      expect_bits(bit_of(V_TRP), 0, "ACT 12 cycles after PRE");
      after(1, act(0, 2, 0, 18'h00003));
      expect_bits(0, bit_of(V_TRP), "ACT 15 cycles after PRE");
      // tRC after RDA, not tRP
      after(2, act(0, 3, 0, 18'h00004));
      after(13, rda(0, 3, 0));
      after(20, act(0, 3, 0, 18'h00004));
      expect_bits(bit_of(V_TRC), bit_of(V_TRP), "ACT 33 cycles after ACT, 20 after RDA");
      after(13, wra(0, 3, 0));
      after(22, act(0, 3, 0, 18'h00004));
      expect_bits(bit_of(V_TRC), bit_of(V_TRP), "ACT 35 cycles after ACT, 22 after WRA");
      after(39, pre(0, 3, 0));
      after(13, act(0, 3, 0, 18'h00005));
      expect_bits(0, bit_of(V_TRC) | bit_of(V_TRP), "ACT 52 cycles after ACT");
      // tRRD_L and tRRD_S
      after(20, act(0, 4, 0, 18'h00010));
      after(3, act(0, 4, 1, 18'h00011));
      expect_bits(bit_of(V_TRRD), 0, "ACT 3 cycles after ACT in the group");
      after(4, act(0, 4, 2, 18'h00012));
      expect_bits(0, bit_of(V_TRRD), "ACT 4 cycles after ACT in the group");
      after(1, act(0, 5, 0, 18'h00013));
      expect_bits(bit_of(V_TRRD), 0, "ACT 1 cycle after ACT in another group");
      after(2, act(0, 6, 0, 18'h00014));
      expect_bits(0, bit_of(V_TRRD), "ACT 2 cycles after ACT in another group");
      after(1, act(1, 6, 1, 18'h00015));
      expect_bits(0, bit_of(V_TRRD) | bit_of(V_TFAW), "ACT in the other rank");
      // tFAW
      idle(30);
      send(act(0, 0, 1, 18'h00020));
      after(2, act(0, 1, 1, 18'h00021));
      after(2, act(0, 2, 1, 18'h00022));
      after(2, act(0, 3, 1, 18'h00023));
      after(4, act(0, 5, 1, 18'h00024));
      expect_bits(bit_of(V_TFAW), 0, "fifth ACT 10 cycles after the first");
      after(3, act(0, 6, 1, 18'h00025));
      expect_bits(0, bit_of(V_TFAW), "ACT 11 cycles after the fourth most recent");
      // tCCD_L and tCCD_S
      idle(20);
      send(rd(0, 0, 1));
      after(3, rd(0, 0, 0));
      expect_bits(bit_of(V_TCCD), 0, "RD 3 cycles after RD in the group");
      after(4, rd(0, 0, 1));
      expect_bits(0, bit_of(V_TCCD), "RD 4 cycles after RD in the group");
      after(1, rd(0, 1, 1));
      expect_bits(bit_of(V_TCCD), 0, "RD 1 cycle after RD in another group");
      after(2, rd(0, 2, 1));
      expect_bits(0, bit_of(V_TCCD), "RD 2 cycles after RD in another group");
      after(1, rd(1, 6, 1));
      expect_bits(0, bit_of(V_TCCD), "RD 1 cycle after RD in the other rank");
      // tWTR_L and tWTR_S
      idle(20);
      send(wr(0, 0, 1));
      after(11, rd(0, 0, 0));
      expect_bits(bit_of(V_TWTR), 0, "RD 11 cycles after WR in the group");
      after(12, wr(0, 0, 1));
      after(12, rd(0, 0, 0));
      expect_bits(0, bit_of(V_TWTR), "RD 12 cycles after WR in the group");
      after(4, wr(0, 3, 1));
      after(5, rd(0, 2, 1));
      expect_bits(bit_of(V_TWTR), 0, "RD 5 cycles after WR in another group");
      after(4, wr(0, 3, 1));
      after(6, rd(0, 2, 1));
      expect_bits(0, bit_of(V_TWTR), "RD 6 cycles after WR in another group");
      after(4, wr(0, 3, 1));
      after(2, rd(1, 6, 1));
      expect_bits(0, bit_of(V_TWTR), "RD 2 cycles after WR in the other rank");
      // tRTP and tWR
      idle(40);
      send(rd(0, 0, 1));
      after(5, pre(0, 0, 1));
      expect_bits(bit_of(V_TRTP), 0, "PRE 5 cycles after RD");
      after(4, rd(0, 1, 1));
      after(6, pre(0, 1, 1));
      expect_bits(0, bit_of(V_TRTP), "PRE 6 cycles after RD");
      after(4, wr(0, 2, 1));
      after(29, pre(0, 2, 1));
      expect_bits(bit_of(V_TWR), 0, "PRE 29 cycles after WR");
      after(4, wr(0, 3, 1));
      after(30, pre(0, 3, 1));
      expect_bits(0, bit_of(V_TWR), "PRE 30 cycles after WR");
      after(2, pre(0, 3, 1));
      expect_bits(0, 16'hFFFF, "PRE to a closed bank");
      // State
      after(4, rd(0, 3, 1));
      expect_bits(bit_of(V_STATE), 0, "RD to a closed bank");
      after(4, act(0, 5, 1, 18'h00030));
      expect_bits(bit_of(V_STATE), 0, "ACT to an open bank");
      after(4, other(4'd12, 0, 5, 1));
      expect_bits(0, 16'hFFFF, "other command");
      // tRFC, tRFCsb and tREFI with short parameters
      idle(60);
      set_timing(A_T_RFC, 20);
      set_timing(A_T_RFCSB, 10);
      set_timing(A_T_REFI_MAX, 60);
      send(preab(1));
      after(30, refab(1));
      after(19, act(1, 0, 0, 18'h00040));
      expect_bits(bit_of(V_TRFC), 0, "ACT 19 cycles after REFab, tRFC 20");
      after(20, pre(1, 0, 0));
      after(13, refab(1));
      expect_bits(0, bit_of(V_TREFI) | bit_of(V_TRFC), "REFab 52 cycles after REFab, 20 after ACT");
      after(61, refab(1));
      expect_bits(bit_of(V_TREFI), bit_of(V_TRFC), "REFab 61 cycles after REFab, tREFI 60");
      after(60, refab(1));
      expect_bits(0, bit_of(V_TREFI), "REFab 60 cycles after REFab");
      after(20, refsb(1, 2));
      after(9, refsb(1, 2));
      expect_bits(bit_of(V_TRFC), 0, "REFsb 9 cycles after REFsb, tRFCsb 10");
      after(10, refsb(1, 2));
      expect_bits(0, bit_of(V_TRFC), "REFsb 10 cycles after REFsb");
      after(9, act(1, 1, 2, 18'h00042));
      expect_bits(bit_of(V_TRFC), 0, "ACT 9 cycles after REFsb");
      idle(30);
      restore_timing();
      idle(10);
    endtask

    task bypass_sequences();
      // Same bank at distances 1, 2 and 3 through each history field
      for (int d = 1; d <= 3; d++) begin
        idle(60);
        send(act(0, 0, 2, 18'h00100 + 18'(d)));
        after(d, rd(0, 0, 2));
        expect_bits(bit_of(V_TRCD), 0, $sformatf("RD %0d cycles after ACT", d));
        after(5 - d, pre(0, 0, 2));
        expect_bits(bit_of(V_TRAS), 0, "PRE 5 cycles after ACT");
        after(d, act(0, 0, 2, 18'h00100));
        expect_bits(bit_of(V_TRP), 0, $sformatf("ACT %0d cycles after PRE", d));
        after(d, act(0, 0, 2, 18'h00100));
        expect_bits(bit_of(V_STATE) | bit_of(V_TRC), 0, $sformatf("ACT %0d cycles after ACT", d));
        after(30, wr(0, 0, 2));
        after(d, pre(0, 0, 2));
        expect_bits(bit_of(V_TWR), 0, $sformatf("PRE %0d cycles after WR", d));
        after(30, act(0, 1, 2, 18'h00200));
        after(30, rd(0, 1, 2));
        after(d, pre(0, 1, 2));
        expect_bits(bit_of(V_TRTP), bit_of(V_TRAS), $sformatf("PRE %0d cycles after RD", d));
        after(20, act(0, 2, 2, 18'h00300));
        after(20, rd(0, 2, 2));
        after(d, rd(0, 2, 2));
        expect_bits(bit_of(V_TCCD), bit_of(V_TRCD), $sformatf("RD %0d cycles after RD", d));
        after(5, wr(0, 2, 2));
        after(d, rd(0, 2, 2));
        expect_bits(bit_of(V_TWTR), 0, $sformatf("RD %0d cycles after WR", d));
        after(30, pre(0, 2, 2));
      end

      // The newest copy wins: C2 over C3 over the macro
      idle(60);
      send(act(1, 4, 3, 18'h00400));
      after(26, pre(1, 4, 3));
      after(13, act(1, 4, 3, 18'h00400));
      expect_bits(0, 16'hFFFF, "ACT after PRE, legal");
      after(1, rd(1, 4, 3));
      expect_bits(bit_of(V_TRCD), 0, "RD 1 cycle after the newer ACT");
      after(4, rd(1, 4, 3));
      expect_bits(bit_of(V_TRCD), bit_of(V_TCCD), "RD 5 cycles after the newer ACT");
      after(4, wr(1, 4, 3));
      after(1, pre(1, 4, 3));
      expect_bits(bit_of(V_TRAS) | bit_of(V_TRTP) | bit_of(V_TWR), 0, "PRE after ACT, RD and WR");
      after(1, act(1, 4, 3, 18'h00401));
      expect_bits(bit_of(V_TRP) | bit_of(V_TRC), 0, "ACT 1 cycle after PRE");
      after(2, rd(1, 4, 3));
      expect_bits(bit_of(V_TRCD), 0, "RD 2 cycles after ACT");
      after(3, pre(1, 4, 3));
      expect_bits(bit_of(V_TRAS) | bit_of(V_TRTP) | bit_of(V_TWR), 0, "PRE 3 cycles after RD, 7 after WR");
      after(40, act(1, 4, 3, 18'h00402));
      after(20, rd(1, 4, 3));
      after(6, pre(1, 4, 3));
      expect_bits(0, 16'hFFFF, "PRE at every limit");
    endtask

    task test_bypass();
      initial_reset();
      for (int pass = 0; pass < 3; pass++) begin
        directed_sub = pass;
        idle(300);
        bypass_sequences();
        idle(300);
        rule_sweep();
      end

      // The same rules with other parameter values
      idle(100);
      set_timing(A_T_RCD, 5);
      set_timing(A_T_RAS, 9);
      set_timing(A_T_RP, 7);
      set_timing(A_T_RC, 17);
      set_timing(A_T_RTP, 3);
      set_timing(A_T_WR, 11);
      set_timing(A_T_CCD_L, 6);
      set_timing(A_T_CCD_S, 3);
      set_timing(A_T_RRD_L, 5);
      set_timing(A_T_RRD_S, 3);
      set_timing(A_T_FAW, 16);
      set_timing(A_T_WTR_L, 9);
      set_timing(A_T_WTR_S, 4);
      directed_sub = 0;
      traffic = new(seed * 17 + 9);
      traffic.dram = epoch.dram;
      traffic.fault_permille = 300;
      traffic.restart(next_ts());
      run_traffic(1500);
      idle(40);
      restore_timing();
      check_counters("bypass");
      finish_test();
    endtask

    // ==========================================================================
    // Test: window overflow and loss (DR-5)
    // ==========================================================================
    task violation_burst(int cycles);
      for (int k = 0; k < cycles; k++)
        send2(act(1'(k % 2), 3'(k / 2), 2'(k / 16), 18'(k)), act(1'(k % 2), 3'(k / 2 + 3), 2'(k / 16 + 1), 18'(k + 7)));
    endtask

    task test_loss();
      bit [31:0] d;
      longint    phase_start;
      initial_reset();

      // Burst of violating commands at two per clock with the stream running
      phase_start = next_ts();
      violation_burst(100);
      idle(20);
      settle("violation burst");
      if (decoder.last_loss_ts >= phase_start)
        fail($sformatf("a 100-cycle violation burst lost records without back-pressure, SYNC at %0d", decoder.last_loss_ts));
      check_counters("violation burst");

      // The same burst with the buffer full
      traffic = new(seed * 19 + 2);
      traffic.dram = epoch.dram;
      traffic.fault_permille = 500;
      traffic.restart(next_ts());
      tready_mode = 0;
      for (int k = 0; k < 60; k++) begin
        run_traffic(100);
        reg_read(A_STATUS, d);
        if (d[1]) break;
      end
      if (!d[1] || d[24:16] != 9'd256) fail($sformatf("STATUS 0x%08h with the buffer expected full", d));
      phase_start = next_ts();
      violation_burst(100);
      reg_read(A_COUNT_LOSS, d);
      if (d == 0) fail("the burst against a full buffer lost no record");
      tready_mode = 1;
      traffic.fault_permille = 0;
      run_traffic(1500);
      settle("violation burst with back-pressure");
      if (decoder.last_loss_ts < phase_start) fail("no loss SYNC after the burst");

      // After a loss every bank starts in full, so an ACT to the stored row is recorded
      directed_sub = 0;
      decoder.capture = 1;
      idle(40);
      send(act(0, 7, 3, 18'h2_1357));
      after(13, rd(0, 7, 3));
      after(20, pre(0, 7, 3));
      traffic.quiet[0] = 1;
      traffic.fault_permille = 500;
      phase_start = next_ts();
      tready_mode = 0;
      for (int k = 0; k < 60; k++) begin
        run_traffic(100);
        reg_read(A_STATUS, d);
        if (d[1]) break;
      end
      for (int k = 0; k < 100; k++) send1(act(1'(k % 2), 3'(k / 2), 2'(k / 16), 18'(k)));
      tready_mode = 1;
      traffic.fault_permille = 0;
      run_traffic(600);
      settle("loss on subchannel 1");
      if (decoder.last_loss_ts < phase_start) fail("no loss SYNC from the stall of subchannel 1");
      traffic.quiet[0] = 0;
      send(act(0, 7, 3, 18'h2_1357));
      settle("ACT after loss");
      expect_record("ACT to the stored row after a loss", last_ts[0], 0, REC_CMD, 0, 0, 1);

      // Short stalls against a steady stream, POLICY written during the losses
      tready_mode     = 2;
      tready_permille = 250;
      traffic.fault_permille = 150;
      fork
        run_traffic(2000);
        policy_writes(8, 100);
      join
      traffic.fault_permille = 0;
      tready_mode = 1;
      run_traffic(300);
      settle("short stalls");
      check_counters("short stalls");

      loss_policy_rounds();
      check_counters("loss");
      finish_test();
    endtask

    // A POLICY write that acts after a loss has ended in the window, but before the loss
    // marker arrives, gives a SYNC that must take the marker's time. Each round stalls the
    // stream until the buffer overflows, then drains it with TREADY high in a quarter of the
    // trc_clk cycles while POLICY is written, until the decoder has seen such a SYNC. The two
    // words differ in the trace enable of rank 0, so that the records between the two times
    // show that the write acted first.
    task loss_policy_rounds();
      longint start;
      int     round;
      for (int k = 0; k < 15; k++) set_timing(A_T_RCD + 12'(4 * k), 1);
      set_timing(A_T_REFI_MAX, 16383);
      reg_write(A_POLICY, 32'h0000_00F0);
      traffic = new(seed * 37 + 11);
      traffic.dram = epoch.dram;
      traffic.idle_permille  = 200;
      traffic.fault_permille = 100;
      traffic.restart(next_ts());
      start = decoder.retimed;
      round = 0;
      while (decoder.retimed == start && round < 24) begin
        tready_mode = 0;
        run_traffic(1500);
        tready_mode     = 2;
        tready_permille = 250;
        fork
          run_traffic(3000);
          for (int k = 0; k < 20; k++) begin
            wait_mc(70 + bench_below(70));
            reg_write(A_POLICY, k % 2 == 0 ? 32'h0000_00A0 : 32'h0000_00F0);
          end
        join
        settle($sformatf("POLICY during a slow drain, round %0d", round));
        round++;
      end
      if (decoder.retimed == start)
        fail($sformatf("no loss SYNC in %0d rounds merged with a POLICY write that acted before its time", round));
      $display("loss: %0d rounds, %0d SYNC records merged with a POLICY write, %0d of them after the write acted",
               round, decoder.merged, decoder.retimed - start);
      restore_timing();
      reg_write(A_POLICY, 32'h0000_00F6);
    endtask

    // ==========================================================================
    // Test: policy writes in traffic (DR-6)
    // ==========================================================================
    task refresh_carried(string what, longint ts, bit sub, int count);
      trace_record_t r;
      if (!find_seen(ts, sub, r) || !r.has_refresh || !r.refresh_kind || r.refresh_count != 8'(count))
        fail($sformatf("%s: the record at %0d on subchannel %0d does not carry %0d predicted REFsb: %s",
                       what, ts, sub, count, record_text(r)));
    endtask

    task test_policy();
      longint ts_act;
      longint ts_refresh;
      longint ts_next;
      initial_reset();
      traffic = new(seed * 23 + 4);
      traffic.dram = epoch.dram;
      traffic.restart(next_ts());
      tready_mode     = 3;
      tready_permille = 900;
      fork
        run_traffic(6000);
        begin
          wait_mc(600);
          reg_write(A_POLICY, 32'h0000_00F7);
          wait_mc(700);
          reg_write(A_POLICY, 32'h0000_00F7);
          wait_mc(400);
          reg_write(A_POLICY, 32'h0000_00B7);
          wait_mc(500);
          reg_write(A_POLICY, 32'h0000_00F5);
          wait_mc(500);
          reg_write(A_POLICY, 32'h0000_0073);
          wait_mc(1200);
          reg_write(A_POLICY, 32'h0000_00F6);
          wait_mc(300);
          reg_write(A_POLICY, 32'h0000_00F4);
        end
      join
      settle("policy writes");

      // REFab counts kept through a policy write, then REFsb in index order
      directed_sub = 2;
      reg_write(A_POLICY, 32'h0000_00F7);
      send(preab(1));
      after(2, act(1, 0, 0, 18'h00700));
      after(13, rd(1, 0, 0));
      after(13, pre(1, 0, 0));
      after(13, refab(1));
      after(236, refab(1));
      reg_write(A_POLICY, 32'h0000_00FB);
      send(act(1, 0, 0, 18'h00701));
      after(13, rd(1, 0, 0));
      after(4, pre(1, 0, 0));
      for (int i = 0; i < 4; i++) after(13, act(1, 0, 2'(i), 18'h00710));
      for (int i = 0; i < 4; i++) after(13, rd(1, 0, 2'(i)));
      for (int i = 0; i < 4; i++) after(13, pre(1, 0, 2'(i)));
      after(13, refsb(1, 0));
      after(1, refsb(1, 1));
      after(1, refsb(1, 3));
      after(1, refsb(1, 0));
      after(1, refsb(1, 1));
      after(104, refsb(1, 2));
      after(4, act(1, 0, 1, 18'h00711));
      after(13, rd(1, 0, 1));
      settle("refresh policies");

      // The expected REFsb index is kept through a policy write
      decoder.capture = 1;
      send(pre(1, 0, 1));
      after(13, refsb(1, 3));
      after(1, refsb(1, 0));
      reg_write(A_POLICY, 32'h0000_00FA);
      send(refsb(1, 1));
      after(1, refsb(1, 2));
      after(110, act(1, 0, 1, 18'h00712));
      expect_bits(0, 16'hFFFF, "ACT 110 cycles after REFsb of its index");
      ts_act = last_ts[0];
      after(13, rd(1, 0, 1));
      after(30, pre(1, 0, 1));
      settle("REFsb across a policy write");
      refresh_carried("REFsb across a policy write", ts_act, 0, 4);
      refresh_carried("REFsb across a policy write", ts_act, 1, 4);

      // Filtered REFsb leave the index, so that the trace alone gives it. Subchannel 0 rank 0,
      // every timing parameter at 1, and a REFab first so that every refresh stamp is near.
      directed_sub = 0;
      for (int k = 0; k < 15; k++) set_timing(A_T_RCD + 12'(4 * k), 1);
      set_timing(A_T_REFI_MAX, 16383);
      send(preab(0));
      after(2, refab(0));
      idle(8);
      reg_write(A_POLICY, 32'h0000_00F8);
      idle(12);
      send(refsb(0, 0));
      for (int i = 1; i < 4; i++) after(4, refsb(0, 2'(i)));
      after(8, act(0, 1, 1, 18'd341));
      ts_act = last_ts[0];
      after(4, pre(0, 1, 1));
      reg_write(A_POLICY, 32'h0000_00E8);
      idle(12);
      send(refsb(0, 0));
      after(4, refsb(0, 1));
      reg_write(A_POLICY, 32'h0000_00F8);
      idle(12);
      send(refsb(0, 2));
      ts_refresh = last_ts[0];
      after(8, act(0, 1, 1, 18'd342));
      ts_next = last_ts[0];
      after(4, pre(0, 1, 1));
      settle("REFsb after filtered REFsb");
      refresh_carried("REFsb of index 0 to 3", ts_act, 0, 4);
      begin
        trace_record_t r;
        if (!find_seen(ts_refresh, 0, r))
          fail($sformatf("no record of the REFsb of index 2 at %0d, with index 0 expected", ts_refresh));
        else if (r.op != OP_REFSB || r.bank[1:0] != 2'd2 || r.has_refresh)
          fail($sformatf("REFsb of index 2 with index 0 expected: %s", record_text(r)));
        if (!find_seen(ts_next, 0, r) || r.op != OP_ACT || r.has_refresh)
          fail($sformatf("ACT after a recorded REFsb of index 2: %s", record_text(r)));
      end
      restore_timing();
      directed_sub = 2;

      // A REFsb is not predicted while the count holds REFab, and still moves the index
      reg_write(A_POLICY, 32'h0000_00F6);
      send(refab(1));
      expect_bits(0, 16'hFFFF, "REFab with every bank of the rank closed");
      reg_write(A_POLICY, 32'h0000_00FA);
      after(240, refsb(1, 3));
      ts_act = last_ts[0];
      settle("REFsb behind a REFab count");
      for (int s = 0; s < 2; s++) begin
        trace_record_t r;
        if (!find_seen(ts_act, 1'(s), r) || r.op != OP_REFSB || !r.has_refresh || r.refresh_kind || r.refresh_count != 8'd1)
          fail($sformatf("REFsb behind a REFab count on subchannel %0d: %s", s, record_text(r)));
      end
      check_counters("policy");

      // A flush clears the index, here left at 2
      send(refsb(1, 0));
      after(1, refsb(1, 1));
      after(110, act(1, 0, 3, 18'h00733));
      expect_bits(0, 16'hFFFF, "ACT before a flush");
      settle("REFsb before a flush");
      begin
        longint flushes;
        longint start;
        flushes = decoder.sync_count[REASON_FLUSH];
        trc_reset();
        start = mc_edge;
        while (decoder.sync_count[REASON_FLUSH] == flushes && mc_edge - start < 4000) idle(16);
        if (decoder.sync_count[REASON_FLUSH] == flushes) fail("trc_clk reset gave no flush SYNC");
      end
      idle(20);
      send(refsb(1, 0));
      after(1, refsb(1, 1));
      after(110, act(1, 0, 0, 18'h00700));
      expect_bits(0, 16'hFFFF, "ACT after a flush");
      ts_act = last_ts[0];
      settle("REFsb after a flush");
      refresh_carried("REFsb after a flush", ts_act, 0, 2);
      refresh_carried("REFsb after a flush", ts_act, 1, 2);
      check_counters("refresh index after a flush");
      finish_test();
    endtask

    // ==========================================================================
    // Test: pending flags and full records (DR-7)
    // ==========================================================================
    task test_flags();
      longint ts_rd_b;
      longint ts_rd_c;
      longint ts_act;
      bit [31:0] d;
      initial_reset();
      decoder.capture = 1;
      reg_write(A_POLICY, 32'h0000_00F7);
      directed_sub = 0;

      // Banks b and c open and read
      send(act(0, 1, 0, 18'h0B0B0));
      after(2, act(0, 2, 1, 18'h0C0C0));
      after(13, rd(0, 1, 0));
      after(2, rd(0, 2, 1));

      // Sequence PRE b, ACT b, RD b, RD c
      after(30, pre(0, 1, 0));
      after(13, act(0, 1, 0, 18'h0B0B0));
      after(13, rd(0, 1, 0));
      ts_rd_b = last_ts[0];
      after(2, rd(0, 2, 1));
      ts_rd_c = last_ts[0];
      settle("sequence PRE b");
      expect_record("RD b after PRE b, ACT b", ts_rd_b, 0, REC_CMD, 1, 1, 0);
      expect_record("RD c after PRE b, ACT b", ts_rd_c, 0, REC_CMD, 0, 0, 0);

      // Sequence PRE c, ACT c, RD b, RD c
      send(pre(0, 2, 1));
      after(13, act(0, 2, 1, 18'h0C0C0));
      after(13, rd(0, 1, 0));
      ts_rd_b = last_ts[0];
      after(2, rd(0, 2, 1));
      ts_rd_c = last_ts[0];
      settle("sequence PRE c");
      expect_record("RD b after PRE c, ACT c", ts_rd_b, 0, REC_CMD, 0, 0, 0);
      expect_record("RD c after PRE c, ACT c", ts_rd_c, 0, REC_CMD, 1, 1, 0);

      // Pending ACT kept through a policy write, the next record in full
      send(pre(0, 1, 0));
      after(13, act(0, 1, 0, 18'h0B0B0));
      idle(4);
      reg_write(A_POLICY, 32'h0000_00F7);
      idle(4);
      send(rd(0, 1, 0));
      settle("pending flags through a policy write");
      expect_record("RD b after a policy write", last_ts[0], 0, REC_CMD, 1, 1, 1);

      // PREab carries the pending ACT, so the ACT after it can be predicted again
      after(30, pre(0, 1, 0));
      after(13, act(0, 1, 0, 18'h0B0B0));
      after(30, preab(0));
      ts_act = last_ts[0];
      after(13, act(0, 1, 0, 18'h0B0B0));
      after(13, rd(0, 1, 0));
      settle("ACT after PREab");
      begin
        trace_record_t r;
        if (!find_seen(ts_act, 0, r) || r.op != OP_PREAB || r.pending_acts != 32'h0000_0010)
          fail($sformatf("PREab after a predicted ACT of bank 0x04: %s", record_text(r)));
      end
      expect_record("RD after PREab and a predicted ACT", last_ts[0], 0, REC_CMD, 1, 1, 0);

      // After an mc_clk reset, PRE then ACT to the stored row is recorded with its row
      mc_reset_wait();
      reg_write(A_POLICY, 32'h0000_00F7);
      send(pre(0, 1, 0));
      after(13, act(0, 1, 0, 18'h0B0B0));
      ts_act = last_ts[0];
      after(13, rd(0, 1, 0));
      after(13, pre(0, 1, 0));
      after(13, act(0, 1, 0, 18'h0B0B0));
      after(13, rd(0, 1, 0));
      settle("ACT after mc_clk reset");
      expect_record("ACT after mc_clk reset", ts_act, 0, REC_CMD, 0, 0, 1);
      expect_record("RD after a predicted ACT", last_ts[0], 0, REC_CMD, 1, 1, 0);

      // Filtered commands: the row is sent again once tracing is back
      reg_write(A_POLICY, 32'h0000_00E7);
      send(pre(0, 1, 0));
      after(13, act(0, 1, 0, 18'h0B0B1));
      after(13, rd(0, 1, 0));
      after(13, pre(0, 1, 0));
      reg_write(A_POLICY, 32'h0000_00F7);
      send(act(0, 1, 0, 18'h0B0B1));
      ts_act = last_ts[0];
      after(13, rd(0, 1, 0));
      settle("filtered ACT");
      expect_record("ACT after a filtered ACT", ts_act, 0, REC_CMD, 0, 0, 1);

      // Pending ACT to row 0x0B0B2, then a filtered ACT to 0x0B0B3. The full RD record carries
      // 0x0B0B3 with the flag, and the decoder must still take 0x0B0B2 for the predicted ACT.
      after(13, pre(0, 1, 0));
      after(13, act(0, 1, 0, 18'h0B0B2));
      ts_act = last_ts[0];
      after(13, rd(0, 1, 0));
      after(13, pre(0, 1, 0));
      after(13, act(0, 1, 0, 18'h0B0B2));
      expect_bits(0, 16'hFFFF, "ACT to the row last sent");
      idle(4);
      reg_write(A_POLICY, 32'h0000_00E7);
      idle(4);
      send(pre(0, 1, 0));
      after(13, act(0, 1, 0, 18'h0B0B3));
      reg_write(A_POLICY, 32'h0000_00F7);
      idle(4);
      send(rd(0, 1, 0));
      settle("pending ACT behind a filtered ACT");
      expect_record("ACT to a new row", ts_act, 0, REC_CMD, 1, 0, 1);
      expect_record("RD after a filtered ACT to another row", last_ts[0], 0, REC_CMD, 1, 1, 1);
      begin
        trace_record_t r;
        if (find_seen(last_ts[0], 0, r) && r.row != 18'h0B0B3)
          fail($sformatf("RD after a filtered ACT does not carry row 0x0B0B3: %s", record_text(r)));
      end

      // Mixed traffic on both subchannels with closed-page prediction
      traffic = new(seed * 29 + 6);
      traffic.dram = epoch.dram;
      traffic.fault_permille = 20;
      traffic.restart(next_ts());
      run_traffic(3000);
      settle("flag traffic");
      check_counters("flags");
      finish_test();
    endtask

    // ==========================================================================
    // Test: refresh count saturation and the idle SYNC (DR-11)
    // ==========================================================================
    // The edge that takes the command checks the port itself, so a driver that sends late
    // is caught. +late_commands holds every command back one cycle to show that it is.
    task at(longint moment, command_t c);
      pause(moment - 1);
      if (late_commands) idle(1);
      for (int s = 0; s < 2; s++)
        if (directed_sub == s || directed_sub == 2) port_due[s][moment] = c;
      send(c);
    endtask

    // Every rank event kind at fixed offsets from base. The second pass runs exactly 2^16
    // cycles later, when a 16-bit time aliases, and each of its commands would break a
    // rule against the event of the first pass at the same offset if that were recent.
    // The index block below keeps to groups 0 and 4, so the ACT and WR of groups 1 to 3
    // and 5 to 7 stay the newest of their group across the gap for tRRD_L, tCCD_L and
    // tWTR_L.
    task rank_events(longint base, bit r, bit again);
      at(base, preab(r));
      at(base + 13, refab(r));
      for (int i = 0; i < 4; i++) at(base + 249 + i, refsb(r, 2'(i)));
      for (int g = 0; g < 8; g++) at(base + 353 + 3 * g, act(r, 3'(g), 0, 18'h00300 + 18'(g)));
      for (int g = 0; g < 8; g++) at(base + 387 + 2 * g, again ? rd(r, 3'(g), 0) : wr(r, 3'(g), 0));
      if (again) for (int g = 0; g < 8; g++) at(base + 407 + 2 * g, wra(r, 3'(g), 0));
      if (again) begin
        at(base + 440, refab(r));
      end else begin
        at(base + 432, pre(r, 0, 0));
        for (int i = 0; i < 4; i++) at(base + 433 + i, presb(r, 2'(i)));
        at(base + 437, preab(r));
      end

      // Per index and per rank: PREsb and PREab against ACT, RD and WR just before
      for (int i = 0; i < 4; i++) begin
        if (again) begin
          at(base + 484 + 50 * i, presb(r, 2'(i)));
        end else begin
          at(base + 460 + 50 * i, act(r, 0, 2'(i), 18'h00400 + 18'(i)));
          at(base + 464 + 50 * i, act(r, 4, 2'(i), 18'h00440 + 18'(i)));
          at(base + 477 + 50 * i, wra(r, 0, 2'(i)));
          at(base + 483 + 50 * i, rda(r, 4, 2'(i)));
        end
      end
      if (again) at(base + 635, preab(r));
    endtask

    task test_idle();
      longint idle_before;
      longint start;
      trace_record_t r;
      initial_reset();
      decoder.capture = 1;
      directed_sub = 2;
      set_timing(A_T_RFC, 0);
      set_timing(A_T_RFCSB, 0);

      // 255 predicted REFab form a REFCNT record, 10 more ride on the next record
      send(act(1, 0, 0, 18'h00001));
      after(30, pre(1, 0, 0));
      after(13, refab(1));
      for (int k = 0; k < 264; k++) send(refab(1));
      after(3, act(1, 0, 0, 18'h00002));
      settle("REFab saturation");
      if (!find_seen(last_ts[0] - 13, 0, r) || r.kind != REC_REFCNT || r.refresh_kind != 0)
        fail("no REFCNT record of REFab at the 255th predicted REFab");
      expect_record("record after REFCNT", last_ts[0], 0, REC_CMD, 0, 0, 1);

      // The same with REFsb in index order
      reg_write(A_POLICY, 32'h0000_00FA);
      for (int i = 0; i < 4; i++) after(2, act(0, 0, 2'(i), 18'h00010));
      for (int i = 0; i < 4; i++) after(30, pre(0, 0, 2'(i)));
      idle(13);
      for (int k = 0; k < 256; k++) send(refsb(0, 2'(k)));
      after(2, act(0, 0, 1, 18'h00011));
      settle("REFsb saturation");
      if (!find_seen(last_ts[0] - 3, 0, r) || r.kind != REC_REFCNT || r.refresh_kind != 1)
        fail("no REFCNT record of REFsb at the 255th predicted REFsb");
      restore_timing();

      // No record for more than 2^16 cycles. Only subchannel 1 rank 1 is traced, so the rank
      // events of the other three form no record, and a false violation shows on trig_out.
      reg_write(A_POLICY, 32'h0000_0080);
      idle(20);
      idle_before = decoder.sync_count[REASON_IDLE];
      decoder.capture = 0;
      start = next_ts() + 100;
      for (int pass = 0; pass < 2; pass++) begin
        directed_sub = 2;
        rank_events(start + longint'(pass) * IDLE_SPAN, 0, pass == 1);
        directed_sub = 0;
        rank_events(start + longint'(pass) * IDLE_SPAN + 700, 1, pass == 1);
      end
      idle(2200);
      if (decoder.sync_count[REASON_IDLE] != idle_before + 1)
        fail($sformatf("%0d idle SYNC records over 2^16 + 3000 cycles", decoder.sync_count[REASON_IDLE] - idle_before));
      directed_sub = 1;
      send(act(1, 3, 3, 18'h00033));
      after(13, rd(1, 3, 3));
      if (port_due[0].size() + port_due[1].size() != 0) fail("timed commands of the idle run were never checked at the port");
      finish_test();
    endtask

    // ==========================================================================
    // Refresh interval of each bank index, second part of the multibank run
    // ==========================================================================
    typedef struct {
      string    name;
      bit       sub;
      longint   ts;
      command_t c;
      bit       flagged;
      byte      outcome;
    } refresh_case_t;

    refresh_case_t refresh_cases [$];
    int            refresh_checked = 0;
    bit            trig0_high [longint];

    // A directed refresh with the rule 12 verdict and the outcome that its policy gives
    function void refresh_case(string name, bit sub, longint ts, command_t c, bit flagged, byte outcome);
      refresh_case_t k;
      k.name    = name;
      k.sub     = sub;
      k.ts      = ts;
      k.c       = c;
      k.flagged = flagged;
      k.outcome = outcome;
      plan(sub, ts, c);
      refresh_cases.push_back(k);
    endfunction

    // Every case is checked in the reference, in the decoded stream and at trig_out[0], and
    // the counters against the tally of all cases of the epoch, which are its only commands
    task check_refresh_cases(string where);
      longint        errors;
      longint        predicted [2];
      longint        commands [2];
      trace_record_t r;
      settle(where);
      errors = 0;
      predicted = '{0, 0};
      commands  = '{0, 0};
      foreach (refresh_cases[n]) begin
        refresh_case_t  k;
        command_entry_t e;
        bit             found;
        bit             trigger;
        string          what;
        k = refresh_cases[n];
        if (k.flagged && k.outcome == OUTCOME_RECORDED) errors++;
        if (k.outcome == OUTCOME_PREDICTED) predicted[k.sub]++;
        commands[k.sub]++;
        if (n < refresh_checked) continue;
        what = $sformatf("refresh case '%s' at %0d on subchannel %0d", k.name, k.ts, k.sub);

        e = entry_at(k.sub, k.ts);
        if (e.violations != (k.flagged ? bit_of(V_TREFI) : 16'h0))
          fail($sformatf("%s: reference gives violations 0x%04h (%s)", what, e.violations, command_text(e)));
        if (epoch.outcome[epoch.slot[k.ts * 2 + k.sub]] != k.outcome)
          fail($sformatf("%s: reference outcome %0d, expected %0d", what,
                         epoch.outcome[epoch.slot[k.ts * 2 + k.sub]], k.outcome));

        found = find_seen(k.ts, k.sub, r);
        if (k.outcome == OUTCOME_RECORDED) begin
          if (!found)
            fail($sformatf("%s: no record", what));
          else if (r.kind != (k.flagged ? REC_ERR : REC_CMD) || r.op != k.c.op || r.bank[5] != k.c.rank ||
                   (k.c.op == OP_REFSB && r.bank[1:0] != k.c.bank) ||
                   (r.kind == REC_ERR && r.violations != bit_of(V_TREFI)))
            fail($sformatf("%s: decoded %s", what, record_text(r)));
        end else if (found) begin
          fail($sformatf("%s: %s command decoded as %s", what,
                         k.outcome == OUTCOME_PREDICTED ? "predicted" : "filtered", record_text(r)));
        end

        trigger = 0;
        foreach (refresh_cases[m])
          if (refresh_cases[m].ts == k.ts && refresh_cases[m].flagged) trigger = 1;
        if (trig0_high.exists(first_take + k.ts + 4) != trigger)
          fail($sformatf("%s: trig_out[0] %0d four edges after the command, expected %0d", what,
                         trig0_high.exists(first_take + k.ts + 4), trigger));
      end
      refresh_checked = refresh_cases.size();

      reg_expect(A_COUNT_COMMAND0, 32'(commands[0]));
      reg_expect(A_COUNT_COMMAND1, 32'(commands[1]));
      reg_expect(A_COUNT_PREDICTED0, 32'(predicted[0]));
      reg_expect(A_COUNT_PREDICTED1, 32'(predicted[1]));
      reg_expect(A_COUNT_ERROR, 32'(errors));
      check_counters(where);
    endtask

    task next_refresh_epoch();
      mc_reset_wait();
      idle(1);
      wait_reset_sync("refresh interval reset");
      refresh_cases.delete();
      refresh_checked = 0;
      trig0_high.delete();
    endtask

    // d = T_REFI_MAX and T_REFI_MAX + 1 against each stamp, with T_REFI_MAX 200, on one rank
    function void refresh_limits(bit sub, bit r, longint x);
      refresh_case("REFab, first since reset", sub, x, refab(r), 0, OUTCOME_PREDICTED);
      refresh_case("REFsb, A near", sub, x + 50, refsb(r, 0), 0, OUTCOME_RECORDED);
      refresh_case("REFsb, A near", sub, x + 60, refsb(r, 1), 0, OUTCOME_RECORDED);
      refresh_case("REFsb, A near", sub, x + 100, refsb(r, 2), 0, OUTCOME_RECORDED);
      refresh_case("REFsb, A near", sub, x + 110, refsb(r, 3), 0, OUTCOME_RECORDED);
      refresh_case("REFsb at d = T against B, A late", sub, x + 250, refsb(r, 0), 0, OUTCOME_RECORDED);
      refresh_case("REFsb at d = T + 1 against B, A late", sub, x + 261, refsb(r, 1), 1, OUTCOME_RECORDED);
      refresh_case("REFab, A late, every index near by REFsb", sub, x + 275, refab(r), 0, OUTCOME_PREDICTED);
      refresh_case("REFsb, A near", sub, x + 300, refsb(r, 2), 0, OUTCOME_RECORDED);
      refresh_case("REFsb at d = T against A, B late", sub, x + 475, refsb(r, 0), 0, OUTCOME_RECORDED);
      refresh_case("REFsb at d = T + 1 against A, B late", sub, x + 476, refsb(r, 1), 1, OUTCOME_RECORDED);
      refresh_case("REFsb, A and B late", sub, x + 490, refsb(r, 3), 1, OUTCOME_RECORDED);
      refresh_case("REFab, A late, index 2 alone overdue", sub, x + 520, refab(r), 1, OUTCOME_RECORDED);
      refresh_case("REFab at d = T against A", sub, x + 720, refab(r), 0, OUTCOME_PREDICTED);
      refresh_case("REFab at d = T + 1 against A", sub, x + 921, refab(r), 1, OUTCOME_RECORDED);
    endfunction

    // Run after the all-bank and same-bank sequences, from an mc_clk reset
    task refresh_interval();
      longint x;
      settle("all-bank and same-bank commands");
      check_counters("all-bank and same-bank commands");
      mc_reset_wait();
      idle(1);
      decoder.capture = 1;
      refresh_cases.delete();
      refresh_checked = 0;
      trig0_high.delete();

      // Long distances with the reset T_REFI_MAX of 12,480, timestamps from mc_rst_n.
      // Subchannel 0 rank 0: REFsb alone, then REFab
      refresh_case("REFsb, first of index 1", 0, 100, refsb(0, 1), 0, OUTCOME_RECORDED);
      refresh_case("REFsb, first of index 2", 0, 1000, refsb(0, 2), 0, OUTCOME_RECORDED);
      refresh_case("REFsb, first of index 0", 0, 11000, refsb(0, 0), 0, OUTCOME_RECORDED);
      refresh_case("REFsb at d = 12,600 against B with empty cycles beside it", 0, 12700, refsb(0, 1), 1, OUTCOME_RECORDED);
      refresh_case("REFab, no REFab before, index 2 refreshed 13,000 cycles earlier", 0, 14000, refab(0), 1, OUTCOME_RECORDED);
      refresh_case("REFsb at d = 12,480 against A, B late", 0, 26480, refsb(0, 2), 0, OUTCOME_RECORDED);
      refresh_case("REFsb at d = 12,481 against A, B late", 0, 26481, refsb(0, 0), 1, OUTCOME_RECORDED);
      refresh_case("REFab at d = 2^14 - 1 against A", 0, 30383, refab(0), 1, OUTCOME_RECORDED);
      refresh_case("REFab at d = 2^14 against A", 0, 46767, refab(0), 1, OUTCOME_RECORDED);
      refresh_case("REFsb at d = 18,774 against A, index never refreshed by REFsb", 0, 65541, refsb(0, 3), 1, OUTCOME_RECORDED);

      // Subchannel 0 rank 1: validity bound, no REFab
      refresh_case("REFsb, first of index 1", 0, 16000, refsb(1, 1), 0, OUTCOME_RECORDED);
      refresh_case("REFsb, first of index 3", 0, 16381, refsb(1, 3), 0, OUTCOME_RECORDED);
      refresh_case("REFsb, first of index 0", 0, 16382, refsb(1, 0), 0, OUTCOME_RECORDED);
      refresh_case("REFsb, first of index 2", 0, 16384, refsb(1, 2), 0, OUTCOME_RECORDED);
      refresh_case("REFsb at d = 32,769 against B, t_s + 2 not a multiple of 2^14", 0, 48769, refsb(1, 1), 1, OUTCOME_RECORDED);
      refresh_case("REFsb at d = 32,769 against B, t_s + 2 a multiple of 2^14", 0, 49151, refsb(1, 0), 0, OUTCOME_RECORDED);
      refresh_case("REFsb at d = 49,151 against B, t_s + 2 not one past a multiple of 2^14", 0, 65532, refsb(1, 3), 0, OUTCOME_RECORDED);
      refresh_case("REFsb at d = 49,152 against B", 0, 65536, refsb(1, 2), 0, OUTCOME_RECORDED);

      // Subchannel 1 rank 0: REFab, then REFsb of every index
      refresh_case("REFab, first since reset", 1, 200, refab(0), 0, OUTCOME_PREDICTED);
      for (int k = 1; k <= 4; k++)
        for (int i = 0; i < 4; i++)
          refresh_case("REFsb, every index every 3,120 cycles", 1, 200 + 3120 * k + i, refsb(0, 2'(i)), 0, OUTCOME_RECORDED);
      refresh_case("REFab at d = 13,000 against A, every index refreshed 520 cycles earlier", 1, 13200, refab(0), 0, OUTCOME_PREDICTED);
      refresh_case("REFab at d = 20,000 against A", 1, 33200, refab(0), 1, OUTCOME_RECORDED);
      refresh_case("REFsb, A late, B invalid at d = 37,319", 1, 50000, refsb(0, 1), 1, OUTCOME_RECORDED);

      // Subchannel 1 rank 1: distances against B, no REFab
      refresh_case("REFsb, first of index 0", 1, 2000, refsb(1, 0), 0, OUTCOME_RECORDED);
      refresh_case("REFsb, first of index 2", 1, 3000, refsb(1, 2), 0, OUTCOME_RECORDED);
      refresh_case("REFsb, first of index 3", 1, 5000, refsb(1, 3), 0, OUTCOME_RECORDED);
      refresh_case("REFsb at d = 12,480 against B", 1, 15480, refsb(1, 2), 0, OUTCOME_RECORDED);
      refresh_case("REFsb, first of index 1", 1, 16382, refsb(1, 1), 0, OUTCOME_RECORDED);
      refresh_case("REFsb at d = 14,383 against B", 1, 16383, refsb(1, 0), 1, OUTCOME_RECORDED);
      refresh_case("REFsb at d = 20,000 against B", 1, 25000, refsb(1, 3), 1, OUTCOME_RECORDED);
      refresh_case("REFsb at d = 12,481 against B", 1, 27961, refsb(1, 2), 1, OUTCOME_RECORDED);
      refresh_case("REFsb at d = 12,479 against B", 1, 40440, refsb(1, 2), 0, OUTCOME_RECORDED);
      refresh_case("REFsb at d = 2^14 - 1 against B", 1, 41383, refsb(1, 3), 1, OUTCOME_RECORDED);
      refresh_case("REFsb at d = 32,768 against B, t_s + 2 a multiple of 2^14", 1, 49150, refsb(1, 1), 1, OUTCOME_RECORDED);
      refresh_case("REFsb at d = 2^14 against B", 1, 56824, refsb(1, 2), 1, OUTCOME_RECORDED);
      refresh_case("REFsb at d = 49,151 against B, t_s + 2 one past a multiple of 2^14", 1, 65534, refsb(1, 0), 1, OUTCOME_RECORDED);
      refresh_case("REFsb at d = 24,157 against B, 2^16 cycles after mc_rst_n, no REFab", 1, 65540, refsb(1, 3), 1, OUTCOME_RECORDED);

      // No command on either subchannel beside the REFsb at 12,700
      for (int s = 0; s < 2; s++)
        if (planned[s].exists(12699) || planned[s].exists(12701)) fail("a directed command beside the REFsb at 12,700");
      if (next_ts() >= 100) fail($sformatf("the first refresh case is due at 100, the port is at %0d", next_ts()));
      send_planned();
      check_refresh_cases("long refresh distances");

      // T_REFI_MAX 200 on every rank of both subchannels
      next_refresh_epoch();
      set_timing(A_T_RFC, 20);
      set_timing(A_T_RFCSB, 10);
      set_timing(A_T_REFI_MAX, 200);
      x = next_ts() + 100;
      refresh_limits(0, 0, x);
      refresh_limits(1, 1, x);
      refresh_limits(0, 1, x + 5);
      refresh_limits(1, 0, x + 5);
      send_planned();

      // Stamps of one subchannel against commands of the other in the same cycle
      x = next_ts() + 300;
      refresh_case("REFab, A late", 1, x, refab(0), 1, OUTCOME_RECORDED);
      refresh_case("REFsb, A late, beside a REFsb of the other subchannel", 0, x + 100, refsb(0, 0), 1, OUTCOME_RECORDED);
      refresh_case("REFsb, A near, beside an overdue REFsb of the other subchannel", 1, x + 100, refsb(0, 0), 0, OUTCOME_RECORDED);
      refresh_case("REFab, A late, beside a REFsb of the other subchannel", 0, x + 200, refab(0), 1, OUTCOME_RECORDED);
      refresh_case("REFsb, A near, beside an overdue REFab of the other subchannel", 1, x + 200, refsb(0, 1), 0, OUTCOME_RECORDED);
      refresh_case("REFsb, A near, beside an overdue REFab of the other subchannel", 0, x + 300, refsb(0, 2), 0, OUTCOME_RECORDED);
      refresh_case("REFab, index 2 overdue, beside a REFsb of the other subchannel", 1, x + 300, refab(0), 1, OUTCOME_RECORDED);
      refresh_case("REFsb, A near", 0, x + 301, refsb(0, 3), 0, OUTCOME_RECORDED);
      refresh_case("REFsb, A late, beside a legal REFab of the other subchannel", 0, x + 460, refsb(0, 1), 1, OUTCOME_RECORDED);
      refresh_case("REFab at d = 160 against A, beside an overdue REFsb", 1, x + 460, refab(0), 0, OUTCOME_PREDICTED);
      refresh_case("REFsb, A late after a REFab of the other subchannel", 0, x + 560, refsb(0, 3), 1, OUTCOME_RECORDED);
      refresh_case("REFsb, A late after a REFsb of the other subchannel", 1, x + 700, refsb(0, 0), 1, OUTCOME_RECORDED);
      send_planned();
      check_refresh_cases("refresh limits");

      // Trace disabled for subchannel 0 rank 1: no record, still a trigger
      reg_write(A_POLICY, 32'h0000_00D6);
      x = next_ts() + 100;
      refresh_case("REFsb, A late, rank not traced", 0, x, refsb(1, 3), 1, OUTCOME_FILTERED);
      refresh_case("REFab, A late, rank not traced", 0, x + 20, refab(1), 1, OUTCOME_FILTERED);
      refresh_case("REFsb, A near, rank not traced", 0, x + 120, refsb(1, 0), 0, OUTCOME_FILTERED);
      refresh_case("REFsb, A late, rank traced, beside an untraced one", 1, x + 120, refsb(1, 0), 1, OUTCOME_RECORDED);
      send_planned();
      check_refresh_cases("refresh without trace");

      // REFsb in index order: an overdue REFsb of the expected index is not predicted and still
      // moves the expected index on
      reg_write(A_POLICY, 32'h0000_00FA);
      x = next_ts() + 100;
      refresh_case("REFsb of the expected index 0, A late", 0, x, refsb(0, 0), 1, OUTCOME_RECORDED);
      refresh_case("REFab, A late, refresh_predict 2", 0, x + 30, refab(0), 1, OUTCOME_RECORDED);
      refresh_case("REFsb of the expected index 1, A near", 0, x + 60, refsb(0, 1), 0, OUTCOME_PREDICTED);
      refresh_case("REFsb of the expected index 2, A near", 0, x + 61, refsb(0, 2), 0, OUTCOME_PREDICTED);
      send_planned();
      check_refresh_cases("refresh in index order");

      // Stamps taken before mc_rst_n count as no refresh
      next_refresh_epoch();
      set_timing(A_T_RFC, 20);
      set_timing(A_T_RFCSB, 10);
      set_timing(A_T_REFI_MAX, 200);
      x = next_ts() + 20;
      for (int s = 0; s < 2; s++)
        for (int r = 0; r < 2; r++) begin
          for (int i = 0; i < 3; i++)
            refresh_case("REFsb, first since reset", 1'(s), x + 8 * r + 2 * i, refsb(1'(r), 2'(i)), 0, OUTCOME_RECORDED);
          refresh_case("REFab, first since reset", 1'(s), x + 40 + r, refab(1'(r)), 0, OUTCOME_PREDICTED);
          refresh_case("REFsb at d = T + 1 against A, index never refreshed by REFsb", 1'(s), x + 241 + r,
                       refsb(1'(r), 3), 1, OUTCOME_RECORDED);
        end
      send_planned();
      check_refresh_cases("refresh after reset");
      reg_expect(A_ID, ID_VALUE);
      restore_timing();
    endtask

    // ==========================================================================
    // Test: registers, counters and triggers
    // ==========================================================================
    task trigger_probe();
      // TRIG1: one exact command, TRIG2: ACT to one row, TRIG3: tRCD on subchannel 0 rank 1
      reg_write(A_TRIG + 12'h010, 32'h8000_0000 | {21'h0, 2'd2, 3'd3, 1'b0, 1'b1, OP_RD});
      reg_write(A_TRIG + 12'h014, 32'h0000_07FF);
      reg_write(A_TRIG + 12'h020, 32'h8000_0000 | 32'(OP_ACT));
      reg_write(A_TRIG + 12'h024, 32'h0000_000F);
      reg_write(A_TRIG + 12'h02C, 32'h8000_0000 | 32'h1_2A2B);
      reg_write(A_TRIG + 12'h030, 32'h8000_0020);
      reg_write(A_TRIG + 12'h034, 32'h0000_0030);
      reg_write(A_TRIG + 12'h038, 32'(bit_of(V_TRCD)));

      send2(act(0, 3, 2, 18'h1_2A2B), act(0, 3, 2, 18'h1_2A2B));
      after(13, rd(0, 3, 2));
      send2(rd(0, 3, 2), rd(0, 3, 2));
      for (int k = 0; k < 11; k++) begin
        command_t c;
        bit [10:0] fields;
        fields = {2'd2, 3'd3, 1'b0, 1'b1, OP_RD} ^ (11'(1) << k);
        c = make_command(fields[3:0], fields[5], fields[8:6], fields[10:9]);
        idle(6);
        if (fields[4]) send1(c);
        else send0(c);
      end
      for (int k = 0; k < 18; k += 3) begin
        idle(60);
        send2(pre(0, 3, 2), pre(1, 3, 2));
        after(13, act(0, 3, 2, 18'h1_2A2B ^ (18'(1) << k)));
      end
      idle(60);
      send2(act(1, 5, 0, 18'h0_1111), act(1, 5, 0, 18'h0_1111));
      after(2, rd(1, 5, 0));
      after(6, rd(1, 5, 0));
      after(13, rd(1, 5, 0));
      idle(30);

      // TRIG0 on every command, then disabled
      reg_write(A_TRIG + 12'h008, 32'h0);
      for (int k = 0; k < 8; k++) send2(other(4'(10 + k % 6), 1'(k), 3'(k)), junk_command());
      reg_write(A_TRIG + 12'h000, 32'h0000_07FF);
      for (int k = 0; k < 8; k++) send2(junk_command(), junk_command());
      idle(10);
      for (int n = 0; n < 4; n++)
        for (int f = 0; f < 4; f++) reg_write(A_TRIG + 12'(16 * n + 4 * f), register_reset(A_TRIG + 12'(16 * n + 4 * f)));
    endtask

    // Every domain on scan_clk. The functional clocks stop under reset, and the
    // bench then times all three domains from scan_clk at 10 ns.
    task scan_clock_run();
      mc_assert();
      trc_assert();
      io.apb_rst_n = 0;
      apb_live     = 0;
      #200;
      io.scan_mode = 1;
      io.scan_en   = 0;
      #(3 * apb_period);
      @(posedge io.mc_clk);
      mc_period  = 10.0;
      mc_phase   = $realtime - 10.0 * $floor($realtime / 10.0);
      mc_drive   = 3.5;
      trc_period = 10.0;
      io.mc_input_delay = 4.0;
      #200;
      @(posedge io.apb_clk);
      #(apb_drive);
      io.apb_rst_n = 1;
      @(posedge io.trc_clk);
      #(trc_drive);
      io.trc_rst_n = 1;
      decoder.trc_release_event(decoder.epochs.size());
      #(until_mc(mc_drive));
      io.mc_rst_n = 1;
      idle(4);
      wait_reset_sync("scan_clk reset");
      wait_apb_served();
      reg_expect(A_ID, ID_VALUE);
      run_traffic(300);
      settle("scan_clk traffic");
      check_counters("scan_clk traffic");
    endtask

    task test_registers();
      bit [31:0] d;
      bit [31:0] written;
      bit [11:0] unmapped [12];
      longint    packets;
      initial_reset();
      decoder.capture = 1;

      // Reset values of every register
      for (int a = 0; a < 12'h124; a += 4)
        if (register_known(12'(a))) reg_expect(12'(a), expected_value(12'(a)));

      // Unmapped addresses fail and change nothing
      unmapped = '{12'h00C, 12'h050, 12'h07C, 12'h0C0, 12'h0FC, 12'h124, 12'h200, 12'h7FC,
                   12'hFFC, 12'h002, 12'h085, 12'h803};
      foreach (unmapped[k]) begin
        reg_read(unmapped[k], d, 1);
        reg_write(unmapped[k], 32'hFFFF_FFFF, 1);
      end
      check_mirror("after unmapped writes");

      // Every writable bit, then a distinct value in each register
      foreach (mirror[a]) reg_write(a, 32'hFFFF_FFFF);
      check_mirror("all ones");
      foreach (mirror[a]) reg_write(a, 32'h0);
      check_mirror("all zeros");
      foreach (mirror[a]) reg_write(a, 32'hA5A5_0000 ^ (32'(a) * 32'h0001_0203));
      check_mirror("distinct values");
      foreach (mirror[a]) reg_write(a, register_reset(a));

      // Read-only registers ignore writes
      reg_write(A_ID, 32'h0);
      reg_write(A_COUNT_COMMAND0, 32'h1234);
      reg_write(A_STATUS, 32'h0);
      reg_expect(A_ID, ID_VALUE);
      reg_expect(A_COUNT_COMMAND0, 32'(epoch.commands[0]));
      reg_expect(A_STATUS, 32'h1);
      check_mirror("after read-only writes");

      // Counters after mixed traffic
      traffic = new(seed * 31 + 8);
      traffic.dram = epoch.dram;
      traffic.fault_permille = 60;
      traffic.idle_permille  = 100;
      traffic.restart(next_ts());
      reg_write(A_POLICY, 32'h0000_00F7);
      run_traffic(2000);
      settle("register traffic");
      check_counters("register traffic");

      // STATUS while the stream is stalled
      tready_mode = 0;
      traffic.fault_permille = 300;
      run_traffic(800);
      idle(200);
      reg_read(A_STATUS, d);
      reg_read(A_COUNT_PACKET, written);
      packets = longint'(written);
      if (d[0] || d[24:16] == 0) fail($sformatf("STATUS 0x%08h with packets held", d));
      if (longint'(d[24:16]) > packets - decoder.epochs[decoder.active].packets ||
          longint'(d[24:16]) < packets - decoder.epochs[decoder.active].packets - 6)
        fail($sformatf("STATUS holds %0d packets, %0d written and %0d delivered", d[24:16], packets,
                       decoder.epochs[decoder.active].packets));
      if (d[1] != (d[24:16] == 256)) fail($sformatf("STATUS 0x%08h: full flag and level disagree", d));
      tready_mode = 1;
      idle(50);
      run_traffic(200);
      settle("register stall");

      // IDLE_CLOSE: 0 keeps a lone record, a small value closes it
      reg_write(A_IDLE_CLOSE, 32'h0);
      idle(20);
      packets = decoder.packets;
      send0(other(4'd11));
      idle(600);
      if (decoder.packets != packets) fail("a packet closed with IDLE_CLOSE 0");
      reg_write(A_IDLE_CLOSE, 32'd200);
      idle(300);
      if (decoder.packets != packets + 1) fail("the lone record did not leave after IDLE_CLOSE was set");
      packets = decoder.packets;
      send0(other(4'd11));
      idle(150);
      if (decoder.packets != packets) fail("a packet closed before IDLE_CLOSE cycles");
      idle(250);
      if (decoder.packets != packets + 1) fail("a packet stayed open past IDLE_CLOSE");
      reg_write(A_IDLE_CLOSE, 32'h40);

      // Triggers
      idle(20);
      trigger_probe();
      settle("triggers");
      check_counters("registers");
      scan_clock_run();
      finish_test();
    endtask

    // ==========================================================================
    // Run
    // ==========================================================================
    function new(virtual dte_bench_io bench_io, real mc, real trc, real apb);
      io         = bench_io;
      mc_period  = mc;
      trc_period = trc;
      apb_period = apb;
      mc_drive   = 0.4 * mc;
      decoder    = new();
      last_ts[0] = 0;
      last_ts[1] = 0;
    endfunction

    task run();
      real limit_ns;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      bench_state = 32'h9E37_79B9 ^ seed;
      if ($test$plusargs("verbose")) verbose = 1;
      if ($test$plusargs("late_commands")) late_commands = 1;
      if ($test$plusargs("hide_loss_sync")) decoder.hide_loss_sync = 1;
      void'($value$plusargs("print_limit=%d", print_limit));
      case (test_name)
        "idle":      limit_ns = 1.5e5;
        "multibank": limit_ns = 1.6e5;
        "history":   limit_ns = 2.0e5;
        "loss":      limit_ns = 2.0e5;
        default:     limit_ns = 6.0e4;
      endcase
      fork
        begin
          #(limit_ns);
          fail($sformatf("watchdog: %s did not finish in %0.0f ns", test_name, limit_ns));
          $display("BENCH FAIL: watchdog");
          $finish;
        end
      join_none
      #1;
      axi_checking  = 1;
      trig_checking = 1;
      trig_ignore_until = 8;
      case (test_name)
        "workload":     test_workload();
        "backpressure": test_backpressure();
        "resets":       test_resets();
        "reset_sweep":  test_reset_sweep();
        "history":      test_history();
        "multibank":    test_multibank();
        "bypass":       test_bypass();
        "loss":         test_loss();
        "policy":       test_policy();
        "flags":        test_flags();
        "idle":         test_idle();
        "registers":    test_registers();
        default: begin
          fail($sformatf("unknown test '%s'", test_name));
          $display("BENCH FAIL: unknown test");
          $finish;
        end
      endcase
    endtask
  endclass

  bench test;

  // Edge processes; a drive point is visited only when a port has to change
  always @(posedge io.mc_clk) begin
    if (test != null) begin
      test.mc_rise();
      if (io.cmd0_valid || io.cmd1_valid) begin
        #(test.mc_drive);
        test.mc_late();
      end
    end
  end

  always @(negedge io.mc_clk) if (test != null) test.mc_fall();

  always @(posedge io.trc_clk) begin
    if (test != null) begin
      test.trc_rise();
      if (test.tready_due()) begin
        #(test.trc_drive);
        test.drive_tready();
      end
    end
  end

  always @(negedge io.trc_clk) if (test != null) test.trc_fall();

  always @(posedge io.apb_clk) if (test != null) test.apb_rise();

  initial begin
    #0.01;
    test = new(io, mc_period, io.trc_period, io.apb_period);
    test.run();
  end

endmodule
