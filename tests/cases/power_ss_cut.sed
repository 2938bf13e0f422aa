# The slow-corner power report of the quarter-load run stops after its clock row.
/^Macro /,$d
