# the surrounding level has no timing views, so global routing runs without critical nets
check_run -allow {GRT-0300 GRT-0301 DRT-9890} {routed route_violations}
