// Port protocol checks
module bfe_tb_checks (
  input  logic        core_clk,
  input  logic        apb_clk,
  input  logic        core_rst_n,
  input  logic        apb_rst_n,
  input  logic        judge,
  input  logic        test_mode,

  input  logic        spec_ready,

  input  logic        map_tvalid,
  input  logic        map_tready,
  input  logic [31:0] map_tdata,
  input  logic        map_tlast,
  input  logic [4:0]  map_tuser,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr,

  input  logic [15:0] scan_out,

  output int          error_count
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PRINT_LIMIT = 10;

  int core_cycles_out_of_reset = 0;
  int apb_cycles_out_of_reset = 0;
  int core_low_edges = 0;
  int core_last_low = 0;
  int core_high_edges = 0;
  int apb_low_edges = 0;
  int apb_last_low = 0;
  int apb_high_edges = 0;
  int psel_edges = 0;
  logic pready_before = 1'b0;
  logic stalled = 1'b0;
  logic [31:0] held_tdata = '0;
  logic [4:0] held_tuser = '0;
  logic held_tlast = 1'b0;

  initial error_count = 0;

  // Count and print a protocol failure
  function automatic void protocol_error(input string message);
    error_count++;
    if (error_count <= PRINT_LIMIT) begin
      $display("[%0t] ERROR protocol: %s", $realtime, message);
    end
  endfunction

  // Count cycles since each reset ended
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_cycles_out_of_reset <= 0;
    end else if (core_cycles_out_of_reset < 1000) begin
      core_cycles_out_of_reset <= core_cycles_out_of_reset + 1;
    end
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_cycles_out_of_reset <= 0;
    end else if (apb_cycles_out_of_reset < 1000) begin
      apb_cycles_out_of_reset <= apb_cycles_out_of_reset + 1;
    end
  end

  // Count the edges since each reset pin last changed
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      if (core_low_edges != 0) begin
        core_last_low <= core_low_edges;
      end
      core_low_edges <= 0;
      core_high_edges <= core_high_edges + 1;
    end
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_low_edges <= apb_low_edges + 1;
      apb_high_edges <= 0;
    end else begin
      if (apb_low_edges != 0) begin
        apb_last_low <= apb_low_edges;
      end
      apb_low_edges <= 0;
      apb_high_edges <= apb_high_edges + 1;
    end
  end

  // Check the core ports from the third edge of a core reset to the third edge after it, and in test mode,
  // where the reset comes from its pin, from the fall of the pin to the first edge after it rises
  always @(posedge core_clk) begin
    if (judge && ((!test_mode && !core_rst_n && core_low_edges >= 3)
                  || (!test_mode && core_rst_n && core_high_edges <= 2 && (core_low_edges >= 3 || core_last_low >= 3))
                  || (test_mode && !core_rst_n)
                  || (test_mode && core_rst_n && core_high_edges == 0 && core_low_edges >= 1))) begin
      if (spec_ready !== 1'b0) begin
        protocol_error("spec_ready is not low during core reset");
      end
      if (map_tvalid !== 1'b0) begin
        protocol_error("map_tvalid is not low during core reset");
      end
    end
  end

  // Check that a stalled map word stays put
  always @(posedge core_clk) begin
    if (judge && core_rst_n && stalled) begin
      if (map_tvalid !== 1'b1) begin
        protocol_error("map_tvalid fell before the word was taken");
      end else if (map_tdata !== held_tdata || map_tuser !== held_tuser || map_tlast !== held_tlast) begin
        protocol_error($sformatf("map word changed while stalled: %08h/%02h/%0b became %08h/%02h/%0b",
                                 held_tdata, held_tuser, held_tlast, map_tdata, map_tuser, map_tlast));
      end
    end
    stalled <= core_rst_n && map_tvalid === 1'b1 && map_tready === 1'b0;
    held_tdata <= map_tdata;
    held_tuser <= map_tuser;
    held_tlast <= map_tlast;
  end

  // Check for unknown control outputs once the core is out of reset
  always @(posedge core_clk) begin
    if (judge && core_rst_n && core_cycles_out_of_reset >= 8) begin
      if ($isunknown({spec_ready, map_tvalid})) begin
        protocol_error("spec_ready or map_tvalid is unknown");
      end
      if (map_tvalid === 1'b1 && $isunknown({map_tdata, map_tuser, map_tlast})) begin
        protocol_error("map word is unknown while valid");
      end
      if (scan_out !== 16'h0000) begin
        protocol_error($sformatf("scan_out is %04h outside scan", scan_out));
      end
    end
  end

  // Check the APB outputs from the third edge of an APB reset to the third edge after it, and in test mode
  // from the second edge of the reset to the first edge after it
  always @(posedge apb_clk) begin
    if (judge && ((!test_mode && !apb_rst_n && apb_low_edges >= 3)
                  || (!test_mode && apb_rst_n && apb_high_edges <= 2 && (apb_low_edges >= 3 || apb_last_low >= 3))
                  || (test_mode && !apb_rst_n && apb_low_edges >= 1)
                  || (test_mode && apb_rst_n && apb_high_edges == 0 && apb_low_edges >= 1))) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0) begin
        protocol_error($sformatf("APB outputs %0b/%0b/%08h during APB reset", apb_pready, apb_pslverr,
                                 apb_prdata));
      end
    end
  end

  // Check the APB responses
  always @(posedge apb_clk) begin
    psel_edges <= apb_psel ? psel_edges + 1 : 0;
    pready_before <= apb_pready === 1'b1;
    if (judge && apb_rst_n && apb_cycles_out_of_reset >= 4) begin
      if ($isunknown({apb_pready, apb_pslverr})) begin
        protocol_error("PREADY or PSLVERR is unknown");
      end
      if (apb_pready === 1'b1 && !apb_psel) begin
        protocol_error("PREADY is high without an access");
      end
      if (apb_pready === 1'b1 && apb_psel && (psel_edges == 0 || !apb_penable)) begin
        protocol_error("PREADY is high in the setup phase");
      end
      if (apb_pready === 1'b1 && pready_before) begin
        protocol_error("PREADY is high for two cycles");
      end
      if (apb_pslverr === 1'b1 && !(apb_psel && apb_pready === 1'b1)) begin
        protocol_error("PSLVERR is high outside the last cycle of an access");
      end
      if (apb_psel && apb_pready === 1'b1 && (apb_pwrite || apb_pslverr === 1'b1) && apb_prdata !== 32'h0) begin
        protocol_error($sformatf("PRDATA is %08h for a write or an error", apb_prdata));
      end
      if (apb_psel && !apb_pwrite && apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        protocol_error("PRDATA is unknown in a read's last cycle");
      end
    end
  end

endmodule
