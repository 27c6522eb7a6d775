# ---------------------------------------------------------------------------
# dpd_top_patch_release16.tcl   ECO 2 top gates, revision B of release 1.6
# ---------------------------------------------------------------------------

# Not in the build: the nets below are those of revision B's top up to
# release 1.6 (commit 9934422), laid out before the register port's
# acknowledge arm flag. dpd_top_patch.tcl serves the top laid out since.
#
# The register engine forwards word 12 (offset 0x30) of a channel window,
# and the top's own word 12 stays unmapped. Nets of revision B's routed top,
# found by their function of request_addr:
#   _00293_ to _00298_  not request_addr[4] to [9] (register outputs)
#   _05923_  [11:10] == 0               _05928_  [15:12] is 1 to 4
#   _04958_  [3] or [2]                 _05929_  channel hit of release 1.4
# The new hit adds [15:12] of a channel, [11:6] == 0 and [5:2] == 12.
#
# The window decode (_05928_) starts the slowest path into rb_req, so it
# enters the last gate alone. The word decode is built in the two spare
# groups west of that gate, g01 and g02, where the nearest free spare of a
# kind lay 45 um or more away; an AOI21 or OAI21 with both A inputs on one
# net stands in for a NOR2 or NAND2 there.

# [9:6] == 0
eco_gate word_high67_n  oai21 {A1 _00295_ A2 _00295_ B _00296_}        Y spare_g01_oai21
eco_gate word_high89_n  nand2 {A _00297_ B _00298_}                    Y spare_g01_nand2
eco_gate word_high_zero nor2  {A @word_high67_n B @word_high89_n}      Y spare_g01_nor2

# [11:10] == 0 and [5:2] == 12
eco_gate word_54        aoi21 {A1 _00294_ A2 _00294_ B _00293_}        Y spare_g01_aoi21
eco_gate word_low_n     nand2 {A @word_54 B _05923_}                   Y spare_g02_nand2
eco_gate word_low       nor2  {A @word_low_n B _04958_}                Y spare_g02_nor2

# Word 12 and the new channel hit
eco_gate word_12_n      oai21 {A1 @word_high_zero A2 @word_high_zero B @word_low} Y spare_g02_oai21
eco_gate word_12        inv   {A @word_12_n}                           Y spare_g02_inv
eco_gate channel_hit    mux   {A1 _05928_ A2 @word_12 B1 _05929_ B2 _05929_} Y spare_g02_mux
eco_load _18532_ A  @channel_hit
eco_load _27869_ A2 @channel_hit
eco_load _28165_ A  @channel_hit
