`timescale 1ns/1ps

// Counts the reads of grant_sweep that meet the write of their row's first word. It looks inside
// the design, so it is run by hand and is no part of the bench.
module grant_collision_probe;

  knifefish_tb bench ();

  int meetings = 0;
  int stalls = 0;

  always @(posedge bench.dut.u_core.core_clock) begin
    if (bench.dut.u_core.u_hazard_unit.request_valid && bench.dut.u_core.u_hazard_unit.read_conflict) begin
      stalls++;

      // a read of the frame being overwritten, held by the write of word 0 of the same row
      if (bench.dut.u_core.u_hazard_unit.writing
          && bench.dut.u_core.u_hazard_unit.writing_ring == bench.dut.u_core.u_hazard_unit.request_frame[0]
          && bench.dut.u_core.u_hazard_unit.previous_valid
          && bench.dut.u_core.u_hazard_unit.previous_frame == bench.dut.u_core.u_hazard_unit.request_frame
          && bench.dut.u_core.write_address[1:0] == 2'd0
          && bench.dut.u_core.write_address[8:2] == bench.dut.u_core.request_address[8:2]) begin
        meetings++;
        $display("PROBE %0.1f ns: read of frame %0d row %0d word %0d held by the write of its row's word 0",
                 $realtime, bench.dut.u_core.u_hazard_unit.request_frame, bench.dut.u_core.u_hazard_unit.request_row,
                 bench.dut.u_core.u_hazard_unit.request_word);
      end
    end
  end

  final begin
    $display("PROBE %0d reads met the write of their row's word 0, %0d stalls in all", meetings, stalls);
  end

endmodule
