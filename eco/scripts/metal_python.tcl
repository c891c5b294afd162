# ---------------------------------------------------------------------------
# metal_python.tcl    Runs a release 1.2 Python session in the flow's setting
# ---------------------------------------------------------------------------

# The flow's variables reach the Python session through the environment
exec $::env(OPENROAD_EXE) -python -no_splash -no_init -threads $::env(NUM_CORES) $::env(METAL_SCRIPT) \
  >@ stdout 2>@ stderr
