# ------------------------------------------------------------------
# spoil.sed   step 5 names a pick cycle that the probe never saw
# ------------------------------------------------------------------

s/(stale block step 5: pick at core cycle [0-9]+)/\11/
