# ---------------------------------------------------------------------------
# idle_sram_ce_stuck.sed   256x128 SRAM chip enable held high
# ---------------------------------------------------------------------------

# The sign-off mutant that holds u_ch2.u_capture.u_sram.ce at 1 changes no
# port. The edit holds the enable of every 256x128 wrapper at 1, so the
# capture SRAM of each channel is enabled in the idle window and the idle
# monitor of its macro must fail the run.
/^module dpd_sram_256x128 /,/^endmodule/s/^\(        \.ce_in   \)(ce),$/\1(1'b1),/
