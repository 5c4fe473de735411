d5762758dc119783be661f936aaf499458bca2b24a35c8d1712d2131115d4156  the 1.25 GHz top's routed layout of the base rtl (release 1.5's, DEF 81f8d966 with its comment line), without comment lines
