# Every group of the quarter-load power report reads zero.
/^\(Sequential\|Combinational\|Clock\|Macro\|Pad\|Total\) /s/[0-9.]*e[-+][0-9]*/0.000000e+00/g
