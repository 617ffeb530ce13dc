module ddr2_checker
  import bafoussam_pkg::*;
  import bafoussam_model_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  timing_t timing,

  input  logic [DFI_ADDR_BITS-1:0] address_p0,
  input  logic [2:0] bank_p0,
  input  logic ras_n_p0,
  input  logic cas_n_p0,
  input  logic we_n_p0,
  input  logic [RANKS-1:0] cs_n_p0,
  input  logic [RANKS-1:0] cke_p0,
  input  logic [RANKS-1:0] odt_p0,
  input  logic [DFI_ADDR_BITS-1:0] address_p1,
  input  logic [2:0] bank_p1,
  input  logic ras_n_p1,
  input  logic cas_n_p1,
  input  logic we_n_p1,
  input  logic [RANKS-1:0] cs_n_p1,
  input  logic [RANKS-1:0] cke_p1,
  input  logic [RANKS-1:0] odt_p1,

  output logic ready,
  output logic all_precharged,
  output logic quiet,
  output logic cke_low,
  output logic in_self_refresh,
  output logic resumed,
  output longint cycle,
  output longint refresh_gap_worst,
  output longint refresh_late_worst
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint LONG_AGO = -100000;

  // the refresh counters start at sts_ready or at the resume after self-refresh, later than the checker arms,
  // so the first REFRESH after arming is held to two intervals and each later one to the service bound below
  localparam int REFRESH_SLACK_INTERVALS = 2;

  // cycles from a refresh becoming due to its selection, and from a PRECHARGE all or REFRESH being allowed to
  // its phase 0 at the DFI
  localparam int REFRESH_PIPELINE_CYCLES = 4;

  // DDR2 asks for 200 DRAM clocks after a DLL reset before a READ, 100 cycles at the 1:2 ratio
  localparam int DLL_RELOCK_CYCLES = 100;

  localparam int INIT_WAIT = 0;
  localparam int INIT_OCD_DEFAULT = 10;
  localparam int INIT_OCD_EXIT = 11;
  localparam int INIT_DONE = 12;

  realtime launched;

  bit open [RANKS][BANKS];
  logic [ROW_BITS-1:0] open_row [RANKS][BANKS];
  longint activate_at [RANKS][BANKS];
  longint precharge_at [RANKS][BANKS];
  longint read_at [RANKS][BANKS];
  longint write_at [RANKS][BANKS];

  longint rank_activate_at [RANKS];
  longint window [RANKS][4];
  longint rank_column_at [RANKS];
  longint rank_write_at [RANKS];
  longint read_any_at;
  longint refresh_at [RANKS];
  longint mode_at [RANKS];
  longint dll_reset_at [RANKS];
  longint exit_at [RANKS];
  bit self_refresh [RANKS];
  bit cke_q [RANKS];
  bit mode_due [RANKS];
  int init_step [RANKS];
  longint cke_low_cycles [RANKS];
  bit refresh_armed [RANKS];
  longint refresh_base [RANKS];
  longint refresh_count [RANKS];
  longint last_refresh [RANKS];
  bit refresh_timed [RANKS];
  logic [2:0] write_history [RANKS];
  int reset_cycles;

  string prefix;
  bit log_commands;

  initial begin
    cycle = 0;
    reset_cycles = 0;
    refresh_gap_worst = 0;
    refresh_late_worst = 0;
    prefix = $sformatf("channel %0d", CHANNEL);
    log_commands = $test$plusargs("dfi_log");
    clear();
  end

  function automatic void clear();
    for (int rank = 0; rank < RANKS; rank++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        open[rank][bank] = 0;
        open_row[rank][bank] = '0;
        activate_at[rank][bank] = LONG_AGO;
        precharge_at[rank][bank] = LONG_AGO;
        read_at[rank][bank] = LONG_AGO;
        write_at[rank][bank] = LONG_AGO;
      end
      for (int slot = 0; slot < 4; slot++) window[rank][slot] = LONG_AGO;
      rank_activate_at[rank] = LONG_AGO;
      rank_column_at[rank] = LONG_AGO;
      rank_write_at[rank] = LONG_AGO;
      refresh_at[rank] = LONG_AGO;
      mode_at[rank] = LONG_AGO;
      dll_reset_at[rank] = LONG_AGO;
      exit_at[rank] = LONG_AGO;
      self_refresh[rank] = 0;
      cke_q[rank] = 0;
      mode_due[rank] = 0;
      init_step[rank] = INIT_WAIT;
      cke_low_cycles[rank] = 0;
      refresh_armed[rank] = 0;
      refresh_base[rank] = 0;
      refresh_count[rank] = 0;
      last_refresh[rank] = 0;
      refresh_timed[rank] = 0;
      write_history[rank] = '0;
    end
    read_any_at = LONG_AGO;
  endfunction

  function automatic void report(string text);
    fail($sformatf("%s cycle %0d: %s", prefix, cycle, text));
  endfunction

  function automatic void spacing(longint since, int minimum, string rule);
    fail($sformatf("%s cycle %0d: %s is %0d cycles, needs %0d", prefix, cycle, rule, cycle - since, minimum));
  endfunction

  // rules that hold for any command to a rank
  function automatic void any_command(int rank, string name, bit entry = 0);
    if (cycle - (refresh_at[rank]) < int'(timing.t_rfc)) begin
      spacing(refresh_at[rank], int'(timing.t_rfc), $sformatf("REFRESH to %s, rank %0d", name, rank));
    end
    if (cycle - (mode_at[rank]) < int'(timing.t_mrd)) begin
      spacing(mode_at[rank], int'(timing.t_mrd), $sformatf("MODE REGISTER SET to %s, rank %0d", name, rank));
    end
    if (cycle - (exit_at[rank]) < int'(timing.t_xsr)) begin
      spacing(exit_at[rank], int'(timing.t_xsr), $sformatf("self-refresh exit to %s, rank %0d", name, rank));
    end
    if (!(cke_q[rank] && (cke_p0[rank] || entry))) report($sformatf("%s to rank %0d with cke low", name, rank));
  endfunction

  function automatic void request_command(int rank, string name);
    if (init_step[rank] != INIT_DONE) report($sformatf("%s to rank %0d before initialization finished", name, rank));
    if (mode_due[rank]) begin
      report($sformatf("%s to rank %0d before the mode register rewrite after self-refresh", name, rank));
    end
    if (self_refresh[0] || self_refresh[1]) report($sformatf("%s to rank %0d while the channel is in self-refresh", name, rank));
  endfunction

  function automatic void precharge_bank(int rank, int bank);
    if (!open[rank][bank]) return;
    if (cycle - (activate_at[rank][bank]) < int'(timing.t_ras)) begin
      spacing(activate_at[rank][bank], int'(timing.t_ras), $sformatf("ACTIVATE to PRECHARGE, rank %0d bank %0d", rank, bank));
    end
    if (cycle - (write_at[rank][bank]) < int'(timing.t_wr)) begin
      spacing(write_at[rank][bank], int'(timing.t_wr), $sformatf("WRITE to PRECHARGE, rank %0d bank %0d", rank, bank));
    end
    if (cycle - (read_at[rank][bank]) < int'(timing.t_rtp)) begin
      spacing(read_at[rank][bank], int'(timing.t_rtp), $sformatf("READ to PRECHARGE, rank %0d bank %0d", rank, bank));
    end
    open[rank][bank] = 0;
    precharge_at[rank][bank] = cycle;
  endfunction

  function automatic bit rank_closed(int rank);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (open[rank][bank]) return 0;
    end
    return 1;
  endfunction

  function automatic void closed_and_rested(int rank, string name);
    if (!rank_closed(rank)) report($sformatf("%s to rank %0d with a bank open", name, rank));
    for (int bank = 0; bank < BANKS; bank++) begin
      if (cycle - (precharge_at[rank][bank]) < int'(timing.t_rp)) begin
        spacing(precharge_at[rank][bank], int'(timing.t_rp), $sformatf("PRECHARGE to %s, rank %0d bank %0d", name, rank, bank));
      end
    end
  endfunction

  function automatic void check_mode_register(int rank, bit dll_reset);
    logic [DFI_ADDR_BITS-1:0] expected;
    expected = '0;
    expected[2:0] = 3'b011;
    expected[6:4] = timing.cas_latency;
    expected[8] = dll_reset;
    expected[11:9] = timing.write_recovery - 3'd1;
    if (address_p0 != expected) begin
      report($sformatf("MR to rank %0d is 0x%04h, expected 0x%04h (CL %0d, WR %0d, DLL reset %0d)",
                                           rank, address_p0, expected, timing.cas_latency, timing.write_recovery, dll_reset));
    end
  endfunction

  // EMR1 holds 14'h0004, with A9:A7 = 111 for the OCD default write
  function automatic void check_extended_register(int rank, bit ocd_default);
    logic [DFI_ADDR_BITS-1:0] expected;
    expected = bank_p0[1:0] == 2'd1 ? 14'h0004 : 14'h0000;
    if (ocd_default) expected[9:7] = 3'b111;
    if (address_p0 != expected) report($sformatf("EMR%0d to rank %0d is 0x%04h, expected 0x%04h", bank_p0[1:0], rank,
                                           address_p0, expected));
  endfunction

  function automatic string init_step_name(int step);
    case (step)
      1, 6: return "PRECHARGE ALL";
      2: return "EMR2";
      3: return "EMR3";
      4: return "EMR1";
      5: return "MR with DLL reset";
      7, 8: return "REFRESH";
      9: return "MR";
      INIT_OCD_DEFAULT: return "EMR1 with OCD default";
      INIT_OCD_EXIT: return "EMR1 with OCD exit";
      default: return "no command";
    endcase
  endfunction

  function automatic void finish_init(int rank);
    init_step[rank] = INIT_DONE;
    refresh_armed[rank] = 1;
    refresh_base[rank] = cycle;
    refresh_count[rank] = 0;
    last_refresh[rank] = cycle;
    refresh_timed[rank] = 0;
  endfunction

  // a selected refresh waits for no request command, only for its rank's banks to allow PRECHARGE all
  // (t_ras, t_wr or t_rtp after the last command) and then t_rp. both ranks fall due together, and the second
  // waits for the first.
  function automatic longint refresh_service_bound();
    longint close_wait;
    close_wait = longint'(timing.t_ras);
    if (longint'(timing.t_wr) > close_wait) close_wait = longint'(timing.t_wr);
    if (longint'(timing.t_rtp) > close_wait) close_wait = longint'(timing.t_rtp);
    return 2 * (close_wait + longint'(timing.t_rp) + REFRESH_PIPELINE_CYCLES);
  endfunction

  // initialization order, one step per expected command (JESD79-2, power-up and initialization sequence).
  // a rank that leaves out the OCD writes is taken as initialized at its next command, so that the rest
  // of the run is still checked.
  function automatic void init_command(int rank, dram_command_t kind);
    string got;
    bit match;
    int step;
    step = init_step[rank];
    got = command_name(kind);
    if (kind == DRAM_MODE_REGISTER) got = $sformatf("MODE REGISTER SET %0d (0x%04h)", bank_p0[1:0], address_p0);
    case (step)
      1, 6: match = kind == DRAM_PRECHARGE_ALL;
      2: match = kind == DRAM_MODE_REGISTER && bank_p0[1:0] == 2'd2;
      3: match = kind == DRAM_MODE_REGISTER && bank_p0[1:0] == 2'd3;
      4, INIT_OCD_DEFAULT, INIT_OCD_EXIT: match = kind == DRAM_MODE_REGISTER && bank_p0[1:0] == 2'd1;
      5, 9: match = kind == DRAM_MODE_REGISTER && bank_p0[1:0] == 2'd0;
      7, 8: match = kind == DRAM_REFRESH;
      default: match = 1;
    endcase
    if (!match) begin
      fail($sformatf("%s cycle %0d: JESD79-2 initialization, step %0d of rank %0d is %s, got %s", prefix, cycle, step,
                     rank, init_step_name(step), got));
    end
    if (match && rank == 1 && init_step[0] <= step) begin
      fail($sformatf("%s cycle %0d: initialization step %0d issued to rank 1 ahead of rank 0", prefix, cycle, step));
    end
    if (match && step == 5) check_mode_register(rank, 1);
    if (match && step == 9) check_mode_register(rank, 0);
    if (match && step == INIT_OCD_DEFAULT && cycle - dll_reset_at[rank] < DLL_RELOCK_CYCLES) begin
      report($sformatf("JESD79-2 initialization, EMR1 with OCD default to rank %0d is %0d cycles after its MR with DLL reset, needs %0d (200 DRAM clocks)",
                       rank, cycle - dll_reset_at[rank], DLL_RELOCK_CYCLES));
    end
    if (step == INIT_OCD_EXIT || (!match && step >= INIT_OCD_DEFAULT)) finish_init(rank);
    else init_step[rank]++;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    launched = $realtime;
  end

  always @(negedge clk) begin
    logic [RANKS-1:0] write_now;
    bit rank;
    int bank;
    dram_command_t kind;
    bit is_command;
    bit initializing;
    int step;

    if (!rst_n) begin
      if (reset_cycles == 0) clear();
      reset_cycles++;
      for (int rank_index = 0; rank_index < RANKS; rank_index++) cke_low_cycles[rank_index]++;
      if (enable && reset_cycles > 2) begin
        if (!(cs_n_p0 == 2'b11 && cs_n_p1 == 2'b11)) report("command issued during mc_rst_n");
        if (!(cke_p0 == 2'b00 && cke_p1 == 2'b00)) report("cke high during mc_rst_n");
        if (!(odt_p0 == 2'b00 && odt_p1 == 2'b00)) report("odt high during mc_rst_n");
      end
    end else if (enable) begin
      reset_cycles = 0;
      write_now = '0;
      is_command = 0;
      kind = DRAM_ACTIVATE;
      rank = 0;
      bank = int'(bank_p0);
      board.tick(CHANNEL, cycle);

      // phase 1 is always deselect
      if (!(cs_n_p1 == 2'b11 && ras_n_p1 && cas_n_p1 && we_n_p1 && address_p1 == '0 && bank_p1 == '0)) begin
        report($sformatf("phase 1 not deselect (cs_n %b ras_n %b cas_n %b we_n %b address 0x%h bank %0d)",
                     cs_n_p1, ras_n_p1, cas_n_p1, we_n_p1, address_p1, bank_p1));
      end
      if (cke_p1 != cke_p0) report($sformatf("cke phase 1 %b differs from phase 0 %b", cke_p1, cke_p0));
      if (odt_p1 != odt_p0) report($sformatf("odt phase 1 %b differs from phase 0 %b", odt_p1, odt_p0));

      // decode
      if (cs_n_p0 == 2'b11) begin
        if (!(ras_n_p0 && cas_n_p0 && we_n_p0 && address_p0 == '0 && bank_p0 == '0)) begin
          report($sformatf("idle phase 0 not deselect (ras_n %b cas_n %b we_n %b address 0x%h bank %0d)",
                       ras_n_p0, cas_n_p0, we_n_p0, address_p0, bank_p0));
        end
      end else if (cs_n_p0 == 2'b00) begin
        report("both ranks selected");
      end else begin
        rank = cs_n_p0[0];
        is_command = 1;
        case ({ras_n_p0, cas_n_p0, we_n_p0})
          3'b011: kind = DRAM_ACTIVATE;
          3'b101: kind = DRAM_READ;
          3'b100: kind = DRAM_WRITE;
          3'b010: kind = address_p0[10] ? DRAM_PRECHARGE_ALL : DRAM_PRECHARGE;
          3'b001: kind = (cke_q[rank] && !cke_p0[rank]) ? DRAM_SELF_REFRESH_ENTRY : DRAM_REFRESH;
          3'b000: kind = DRAM_MODE_REGISTER;
          default: begin
            report($sformatf("illegal command ras_n %b cas_n %b we_n %b to rank %0d", ras_n_p0, cas_n_p0, we_n_p0, rank));
            is_command = 0;
          end
        endcase
      end

      // cke per rank
      for (int rank_index = 0; rank_index < RANKS; rank_index++) begin
        if (!cke_q[rank_index] && cke_p0[rank_index]) begin
          if (init_step[rank_index] == INIT_WAIT) begin
            if (cke_low_cycles[rank_index] < INIT_CKE_CYCLES) begin
              report($sformatf("cke of rank %0d raised after %0d cycles, initialization needs %0d", rank_index,
                           cke_low_cycles[rank_index], INIT_CKE_CYCLES));
            end
            init_step[rank_index] = 1;
          end else if (self_refresh[rank_index]) begin
            self_refresh[rank_index] = 0;
            exit_at[rank_index] = cycle;
            mode_due[rank_index] = 1;
            refresh_armed[rank_index] = 1;
            refresh_base[rank_index] = cycle + longint'(timing.t_xsr);
            refresh_count[rank_index] = 0;
            last_refresh[rank_index] = cycle + longint'(timing.t_xsr);
            refresh_timed[rank_index] = 0;
            board.command(CHANNEL, DRAM_SELF_REFRESH_EXIT, rank_index[0], 3'd0, '0, '0, cycle, launched);
          end else begin
            report($sformatf("cke of rank %0d raised outside initialization and self-refresh", rank_index));
          end
        end
        if (cke_q[rank_index] && !cke_p0[rank_index]) begin
          if (!(is_command && rank == rank_index && kind == DRAM_SELF_REFRESH_ENTRY)) begin
            report($sformatf("cke of rank %0d dropped without self-refresh entry", rank_index));
          end
        end
        if (!cke_p0[rank_index] && init_step[rank_index] == INIT_WAIT) cke_low_cycles[rank_index]++;
      end

      // command rules
      if (is_command && log_commands) begin
        $display("%0.3f %s cycle %0d: %s rank %0d bank %0d address 0x%04h cke %b odt %b", launched, prefix, cycle,
                 command_name(kind), rank, bank_p0, address_p0, cke_p0, odt_p0);
      end
      if (is_command) begin
        if (init_step[rank] == INIT_WAIT) begin
          report($sformatf("%s to rank %0d during the initialization wait", command_name(kind), rank));
        end else if (self_refresh[rank]) begin
          report($sformatf("%s to rank %0d in self-refresh", command_name(kind), rank));
        end else begin
          step = init_step[rank];
          initializing = step < INIT_DONE;
          if (initializing) init_command(rank, kind);
          case (kind)
            DRAM_ACTIVATE: begin
              request_command(rank, "ACTIVATE");
              any_command(rank, "ACTIVATE");
              if (open[rank][bank]) report($sformatf("ACTIVATE to open bank %0d of rank %0d", bank, rank));
              if (cycle - (precharge_at[rank][bank]) < int'(timing.t_rp)) begin
                spacing(precharge_at[rank][bank], int'(timing.t_rp), $sformatf("PRECHARGE to ACTIVATE, rank %0d bank %0d", rank, bank));
              end
              if (cycle - (activate_at[rank][bank]) < int'(timing.t_rc)) begin
                spacing(activate_at[rank][bank], int'(timing.t_rc), $sformatf("ACTIVATE to ACTIVATE, rank %0d bank %0d", rank, bank));
              end
              if (cycle - (rank_activate_at[rank]) < int'(timing.t_rrd)) begin
                spacing(rank_activate_at[rank], int'(timing.t_rrd), $sformatf("ACTIVATE to ACTIVATE, rank %0d", rank));
              end
              if (cycle - (window[rank][0]) < int'(timing.t_faw)) begin
                spacing(window[rank][0], int'(timing.t_faw), $sformatf("fifth ACTIVATE in the t_faw window, rank %0d", rank));
              end
              open[rank][bank] = 1;
              open_row[rank][bank] = address_p0[ROW_BITS-1:0];
              activate_at[rank][bank] = cycle;
              rank_activate_at[rank] = cycle;
              window[rank][0] = window[rank][1];
              window[rank][1] = window[rank][2];
              window[rank][2] = window[rank][3];
              window[rank][3] = cycle;
              board.command(CHANNEL, kind, rank, bank_p0, address_p0[ROW_BITS-1:0], '0, cycle, launched);
            end

            DRAM_READ, DRAM_WRITE: begin
              request_command(rank, command_name(kind));
              any_command(rank, command_name(kind));
              if (!open[rank][bank]) begin
                report($sformatf("%s to closed bank %0d of rank %0d", command_name(kind), bank, rank));
              end
              if (address_p0[10]) report($sformatf("%s with auto-precharge", command_name(kind)));
              if (address_p0[13:11] != 3'b000) report($sformatf("%s address 0x%04h has bits above the column", command_name(kind), address_p0));
              if (address_p0[2:0] != 3'b000) begin
                report($sformatf("%s column 0x%h not BL8 aligned", command_name(kind), address_p0[9:0]));
              end
              if (cycle - (activate_at[rank][bank]) < int'(timing.t_rcd)) begin
                spacing(activate_at[rank][bank], int'(timing.t_rcd), $sformatf("ACTIVATE to %s, rank %0d bank %0d", command_name(kind), rank, bank));
              end
              if (cycle - (rank_column_at[rank]) < 2) begin
                spacing(rank_column_at[rank], 2, $sformatf("column to column, rank %0d", rank));
              end
              if (cycle - (rank_column_at[1 - rank]) < int'(timing.t_rtr)) begin
                spacing(rank_column_at[1 - rank], int'(timing.t_rtr), "column commands to different ranks");
              end
              if (kind == DRAM_READ) begin
                if (cycle - dll_reset_at[rank] < DLL_RELOCK_CYCLES) begin
                  report($sformatf("JESD79-2 DLL relock, READ to rank %0d is %0d cycles after its MR with DLL reset, needs %0d (200 DRAM clocks)",
                                   rank, cycle - dll_reset_at[rank], DLL_RELOCK_CYCLES));
                end
                if (cycle - (rank_write_at[rank]) < int'(timing.t_wtr)) begin
                  spacing(rank_write_at[rank], int'(timing.t_wtr), $sformatf("WRITE to READ, rank %0d", rank));
                end
                read_at[rank][bank] = cycle;
                read_any_at = cycle;
              end else begin
                if (cycle - (read_any_at) < int'(timing.t_rtw)) begin
                  spacing(read_any_at, int'(timing.t_rtw), "READ to WRITE");
                end
                write_at[rank][bank] = cycle;
                rank_write_at[rank] = cycle;
                write_now[rank] = 1;
              end
              rank_column_at[rank] = cycle;
              board.command(CHANNEL, kind, rank, bank_p0, open_row[rank][bank], address_p0[9:3], cycle, launched);
            end

            DRAM_PRECHARGE: begin
              any_command(rank, "PRECHARGE");
              if (address_p0 != '0) report($sformatf("PRECHARGE with address 0x%04h", address_p0));
              precharge_bank(rank, bank);
              board.command(CHANNEL, kind, rank, bank_p0, '0, '0, cycle, launched);
            end

            DRAM_PRECHARGE_ALL: begin
              any_command(rank, "PRECHARGE ALL");
              if (address_p0 != 14'h0400 || bank_p0 != '0) begin
                report($sformatf("PRECHARGE ALL with address 0x%04h bank %0d", address_p0, bank_p0));
              end
              for (int bank_index = 0; bank_index < BANKS; bank_index++) precharge_bank(rank, bank_index);
              board.command(CHANNEL, kind, rank, bank_p0, '0, '0, cycle, launched);
            end

            DRAM_REFRESH, DRAM_SELF_REFRESH_ENTRY: begin
              any_command(rank, command_name(kind), kind == DRAM_SELF_REFRESH_ENTRY);
              if (address_p0 != '0 || bank_p0 != '0) begin
                report($sformatf("%s with address 0x%04h bank %0d", command_name(kind), address_p0, bank_p0));
              end
              closed_and_rested(rank, command_name(kind));
              if (kind == DRAM_SELF_REFRESH_ENTRY) begin
                if (init_step[rank] != INIT_DONE) begin
                  report($sformatf("self-refresh entry of rank %0d during initialization", rank));
                end
                self_refresh[rank] = 1;
                refresh_armed[rank] = 0;
              end else if (refresh_armed[rank]) begin
                refresh_count[rank]++;
                if (cycle - last_refresh[rank] > refresh_gap_worst) refresh_gap_worst = cycle - last_refresh[rank];
                if (refresh_timed[rank] && cycle - last_refresh[rank] - longint'(timing.t_refi) > refresh_late_worst) begin
                  refresh_late_worst = cycle - last_refresh[rank] - longint'(timing.t_refi);
                end
                last_refresh[rank] = cycle;
                refresh_timed[rank] = 1;
                if (!(refresh_count[rank] <= (cycle - refresh_base[rank]) / longint'(timing.t_refi) + 9)) begin
                  report($sformatf("rank %0d refreshed %0d times in %0d cycles of t_refi %0d", rank, refresh_count[rank],
                               cycle - refresh_base[rank], timing.t_refi));
                end
              end
              refresh_at[rank] = cycle;
              board.command(CHANNEL, kind, rank, bank_p0, '0, '0, cycle, launched);
            end

            default: begin
              any_command(rank, "MODE REGISTER SET");
              closed_and_rested(rank, "MODE REGISTER SET");
              if (bank_p0[2]) report("MODE REGISTER SET with bank[2] set");
              if (bank_p0[1:0] != 2'd0) check_extended_register(rank, initializing && step == INIT_OCD_DEFAULT);
              if (bank_p0[1:0] == 2'd0 && !initializing) begin
                check_mode_register(rank, mode_due[rank] ? 1'b1 : address_p0[8]);
                mode_due[rank] = 0;
              end
              if (bank_p0[1:0] == 2'd0 && address_p0[8]) dll_reset_at[rank] = cycle;
              mode_at[rank] = cycle;
              board.command(CHANNEL, kind, rank, bank_p0, '0, '0, cycle, launched);
            end
          endcase
        end
      end

      // refresh interval
      for (int rank_index = 0; rank_index < RANKS; rank_index++) begin
        if (refresh_armed[rank_index] &&
            cycle - last_refresh[rank_index] == REFRESH_SLACK_INTERVALS * longint'(timing.t_refi) + 1) begin
          report($sformatf("refresh interval, no REFRESH to rank %0d for %0d cycles, %0d times t_refi %0d", rank_index,
                           REFRESH_SLACK_INTERVALS * timing.t_refi, REFRESH_SLACK_INTERVALS, timing.t_refi));
        end
        if (refresh_armed[rank_index] &&
            cycle >= refresh_base[rank_index] + (refresh_count[rank_index] + 9) * longint'(timing.t_refi)) begin
          report($sformatf("JESD79-2 refresh, rank %0d has more than 8 refreshes postponed (%0d in %0d cycles of t_refi %0d)",
                           rank_index, refresh_count[rank_index], cycle - refresh_base[rank_index], timing.t_refi));
          refresh_armed[rank_index] = 0;
        end
        if (refresh_armed[rank_index] && refresh_timed[rank_index] &&
            cycle - last_refresh[rank_index] == longint'(timing.t_refi) + refresh_service_bound() + 1) begin
          report($sformatf("a due refresh against traffic, no REFRESH to rank %0d for t_refi %0d and %0d cycles since the last",
                           rank_index, timing.t_refi, refresh_service_bound()));
        end
      end

      // odt from a write through the three following cycles
      for (int rank_index = 0; rank_index < RANKS; rank_index++) begin
        if (!(odt_p0[rank_index] == (write_now[rank_index] || write_history[rank_index] != 3'b000))) begin
          report($sformatf("odt of rank %0d is %0d", rank_index, odt_p0[rank_index]));
        end
        write_history[rank_index] = {write_history[rank_index][1:0], write_now[rank_index]};
        cke_q[rank_index] = cke_p0[rank_index];
      end
    end

    ready = init_step[0] == INIT_DONE && init_step[1] == INIT_DONE;
    all_precharged = rank_closed(0) && rank_closed(1);
    quiet = ready && !self_refresh[0] && !self_refresh[1] && !mode_due[0] && !mode_due[1] &&
            cycle - refresh_at[0] > longint'(timing.t_rfc) && cycle - refresh_at[1] > longint'(timing.t_rfc) &&
            cycle - mode_at[0] > longint'(timing.t_mrd) && cycle - mode_at[1] > longint'(timing.t_mrd) &&
            cycle - dll_reset_at[0] >= DLL_RELOCK_CYCLES && cycle - dll_reset_at[1] >= DLL_RELOCK_CYCLES;
    cke_low = cke_p0 == 2'b00;
    in_self_refresh = self_refresh[0] && self_refresh[1];
    resumed = ready && !self_refresh[0] && !self_refresh[1] && !mode_due[0] && !mode_due[1];
  end

endmodule
