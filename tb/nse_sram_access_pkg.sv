// Read and write counts of the six SRAM models, shared by the models and the testbench.
package nse_sram_access_pkg;

  // SRAMS
  // Feedback SRAMs by {bank, own} as the feedback buffer numbers them, then output SRAMs 0 and 1
  localparam int SRAMS = 6;
  localparam int OUTPUT_SRAM = 4;

  // The synthesized and final netlists keep these instance names inside their escaped flat names
  localparam string NAMES [SRAMS] = '{"u_bank0_foreign", "u_bank0_own", "u_bank1_foreign", "u_bank1_own",
                                      "u_sram0", "u_sram1"};

  // COUNTS
  int     instances [SRAMS] = '{default: 0};   // models that took each name
  int     unnamed = 0;                          // models whose path holds none of the names
  longint reads [SRAMS] = '{default: 0};
  longint writes [SRAMS] = '{default: 0};

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // The index of the SRAM whose model has this instance path, or -1
  function automatic int attach(string path);
    for (int sram = 0; sram < SRAMS; sram++) begin
      if (contains(path, {".", NAMES[sram], "."})) begin
        instances[sram]++;
        return sram;
      end
    end
    unnamed++;
    return -1;
  endfunction

  function automatic void clear();
    for (int sram = 0; sram < SRAMS; sram++) begin
      reads[sram] = 0;
      writes[sram] = 0;
    end
  endfunction

endpackage
