# Cells for data repair

# Bar the weak cells and the clock inverters from this stage's repairs
# A bar lasts only for the session that sets it, so every stage that repairs sources this file.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
set_dont_use $::env(CLOCK_ONLY_CELLS)
