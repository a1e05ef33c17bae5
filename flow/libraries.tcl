# Liberty views at the slow and fast corners

define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib

# The SRAMs have only a typical view, which serves both corners. Reading it a second time
# is what attaches it to the fast corner, despite the warning that the library exists.
suppress_message STA 1140
foreach lib $macro_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
unsuppress_message STA 1140
