// =============================================================================
// memory_program_tb.sv       Memory test program on netlists or RTL
// =============================================================================

`timescale 1ns/1ps

module memory_program_tb;

  // The top bench runs the program (+test=memory_program) on whatever
  // rosebud_das the run reads: the routed netlists or the RTL.
  rosebud_das_tb bench ();

  // ===========================================================================
  // Faults
  // ===========================================================================

  // MEMORY_PROGRAM_FAULTS reads the fault list that scripts/memory_faults.py
  // writes for the RTL, one stuck functional pin of a macro selected by
  // +fault=N. MEMORY_PROGRAM_STUCK holds address pin 3 of engine 1's
  // product memory at 0 in the routed netlist, for the deliberate failure.
  // Both force the kit model's multiplexer behind the pin, since a force on
  // the pin itself holds the whole net that drives it.
  int fault = -1;

`ifdef MEMORY_PROGRAM_FAULTS
  `include "memory_faults.svh"

  initial begin
    if ($value$plusargs("fault=%d", fault)) begin
      if (fault < 0 || fault >= FAULT_COUNT) $fatal(1, "fault %0d is out of 0 to %0d", fault, FAULT_COUNT - 1);
      $display("FAULT %0d %s", fault, fault_name(fault));
      apply_fault(fault);
    end
  end
`endif

`ifdef MEMORY_PROGRAM_STUCK
  initial begin
    force bench.dut.u_engine1.\u_product.u_memory.u_macro .i_SRAM_1P_behavioral_bm_bist.ADDR_MUX[3] =
        bench.dut.u_engine1.\u_product.u_memory.u_macro .i_SRAM_1P_behavioral_bm_bist.A_BIST_EN ?
        bench.dut.u_engine1.\u_product.u_memory.u_macro .i_SRAM_1P_behavioral_bm_bist.A_BIST_ADDR[3] : 1'b0;
    $display("FAULT u_engine1.u_product.u_memory.u_macro.A_ADDR[3] stuck at 0");
  end
`endif

  // ===========================================================================
  // Verdict
  // ===========================================================================

  // The program passes when each of its six steps printed PROGRAM PASS and
  // the bench ended without an error. A run that the watchdog or a crash
  // ends leaves steps without a verdict and fails.
  localparam int STEPS = 6;

  final begin
    if (bench.errors == 0 && bench.program_passed == STEPS && bench.test_name == "memory_program")
      $display("MEMORY_PROGRAM PASS %0d steps, %0d cycles, %0d bins compared", STEPS, bench.cycle, bench.received);
    else begin
      $display("MEMORY_PROGRAM FAIL %0d of %0d steps passed, %0d bench errors in test %s at cycle %0d",
               bench.program_passed, STEPS, bench.errors, bench.test_name, bench.cycle);
      $error("the memory test program did not pass");
    end
  end

endmodule
