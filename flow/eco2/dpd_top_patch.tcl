# ---------------------------------------------------------------------------
# dpd_top_patch.tcl   ECO 2 gates of the top on revision B's netlist
# ---------------------------------------------------------------------------

# The register engine forwards word 12 (offset 0x30) of a channel window,
# and the top's own word 12 stays unmapped. Nets of revision B's routed top,
# found by their function of request_addr:
#   _00293_ to _00298_  not request_addr[4] to [9] (register outputs)
#   _05705_  [11:10] == 0               _04970_  [3] or [2]
#   _05707_  word mapped: [11:6] == 0 and [5:2] <= 11
# The channel hit is the OA211 _18242_, (window) and word mapped on its C
# input, which also feeds the top's own hit. Only the channel hit's C input
# moves, to word mapped or word 12.

# [9:6] == 0
eco_gate word_high67_n  oai21 {A1 _00295_ A2 _00295_ B _00296_}        Y spare_g01_oai21
eco_gate word_high89_n  nand2 {A _00297_ B _00298_}                    Y spare_g01_nand2
eco_gate word_high_zero nor2  {A @word_high67_n B @word_high89_n}      Y spare_g01_nor2

# [11:10] == 0 and [5:2] == 12
eco_gate word_54        aoi21 {A1 _00294_ A2 _00294_ B _00293_}        Y spare_g01_aoi21
eco_gate word_low_n     nand2 {A @word_54 B _05705_}                   Y spare_g02_nand2
eco_gate word_low       nor2  {A @word_low_n B _04970_}                Y spare_g02_nor2

# Word 12, and the channel window's words
eco_gate word_12_n      oai21 {A1 @word_high_zero A2 @word_high_zero B @word_low} Y spare_g02_oai21
eco_gate word_12        inv   {A @word_12_n}                           Y spare_g02_inv
eco_gate channel_words  mux   {A1 @word_12 A2 @word_12 B1 _05707_ B2 _05707_} Y spare_g02_mux
eco_load _18242_ C @channel_words
