# the section of the first net removed, as if the extraction had dropped it
/^\*D_NET \*1 /,/^\*END/d
