# ---------------------------------------------------------------------------
# mend_1_3.tcl    Capture signals of the 1.2 netlist for the mend
# ---------------------------------------------------------------------------

# Each signal is {cell pin inverted}, read from the synthesized 1.0 netlist,
# whose capture unit releases 1.1 and 1.2 keep. enable lists the cells whose
# outputs are the factors of the word-register load, and enable_n drives its
# inverse. The reset is taken at a pin near the path that carries the core
# reset.
set mend_table {
  0 {
    take     {_097055_ Y 0}
    expired  {_121144_ B 1}
    reset    {_121144_ A 1}
    enable   {_096564_}
    enable_n _096567_
  }
  1 {
    take     {_096397_ Y 1}
    expired  {_122826_ B 1}
    reset    {_122826_ A 1}
    enable   {_095910_}
    enable_n _095900_
  }
}
