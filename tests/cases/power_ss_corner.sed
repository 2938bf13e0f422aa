# The slow-corner session of the idle run lists the typical cell libraries.
/^library /s/_SS_nldm/_TT_nldm/
