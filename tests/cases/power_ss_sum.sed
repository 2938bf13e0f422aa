# The hold buffers lose their leakage in the full-load per-instance report at the slow corner.
/ hold[0-9]*$/s/^\( *[^ ]* *[^ ]* *\)[^ ]*/\10.000000e+00/
