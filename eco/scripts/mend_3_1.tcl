# ---------------------------------------------------------------------------
# mend_3_1.tcl    Capture signals of the 3.0 netlist for the mend
# ---------------------------------------------------------------------------

# Each signal is {cell pin inverted}, read from the synthesized 3.0 netlist.
# enable lists the cells whose outputs are the factors of the word-register
# load, and enable_n drives its inverse. The load of path 0 is the product
# of pin_valid (_090245_) and the rest of the condition (_090247_). The
# reset is taken at a pin near the path that carries the core reset.
set mend_table {
  0 {
    take     {_090740_ Y 0}
    expired  {_114075_ B 1}
    reset    {_114075_ A 1}
    enable   {_090245_ _090247_}
    enable_n _090237_
  }
  1 {
    take     {_090067_ Y 1}
    expired  {_114040_ B 1}
    reset    {_114040_ A 1}
    enable   {_089574_}
    enable_n _089563_
  }
}
