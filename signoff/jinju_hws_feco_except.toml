# ----------------------------------------------------------------------
# jinju_hws_feco_except.toml  Frozen-check exceptions of the functional ECO
# ----------------------------------------------------------------------
# Written by the patch stage; placeholder until it runs.
[frozen]
except = []
