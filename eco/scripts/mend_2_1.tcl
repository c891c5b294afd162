# ---------------------------------------------------------------------------
# mend_2_1.tcl    Capture signals of the 2.0 netlist for the mend
# ---------------------------------------------------------------------------

# Each signal is {cell pin inverted}, read from the synthesized 1.2 netlist
# that release 2.0 was laid out from. enable lists the cells whose outputs
# are the factors of the word-register load, and enable_n drives its inverse.
# The reset is taken at a pin near the path that carries the core reset.
set mend_table {
  0 {
    take     {_095698_ Y 0}
    expired  {_095731_ Y 0}
    reset    {_119635_ A 0}
    enable   {_095225_}
    enable_n _095216_
  }
  1 {
    take     {_095045_ Y 1}
    expired  {_095099_ Y 1}
    reset    {_121216_ A 1}
    enable   {_094556_}
    enable_n _094545_
  }
}
