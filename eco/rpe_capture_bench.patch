# ---------------------------------------------------------------------------
# rpe_capture_bench.patch    Capture bench: runs that end at an odd count
# ---------------------------------------------------------------------------

Applied with patch -p1 after the capture RTL patch, to the 1.3 and 3.1
copies of tb/ that make mend-source builds.

