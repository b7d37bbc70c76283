# both corners from here on, so that repairs see setup at the slow one and hold at both
define_corners slow fast
foreach lef $view_lefs {
  read_lef $lef
}
foreach lib $view_libs {
  read_liberty -corner slow $lib
}
# the macros have a typical view only, which serves both corners
foreach lib [concat [setting FAST_LIB_FILES] [setting MACRO_LIB_FILES]] {
  read_liberty -corner fast $lib
}
