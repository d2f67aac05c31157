# Scan shift mode of the 833 ps speed grade: the release's shift mode, whose test clock is the same

source [file dirname [file dirname [info script]]]/shift.sdc
