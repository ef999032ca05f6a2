# Steps that resize without setting the approved list themselves
set_dont_use $::env(DONT_USE_CELLS)
