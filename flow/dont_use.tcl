# Cells that repair may not choose
set_dont_use $::env(DONT_USE_CELLS)
