# The router's checker on the ECO's result, in a session of its own

read_db $::env(CHECK_DATABASE)
drt::check_drc -output_file $::env(CHECK_REPORT)
