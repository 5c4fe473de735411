# holds the scan enable at 1, so that no clock edge passes the clock gates in shift mode
$a\
set_case_analysis 1 [get_ports scan_en]
