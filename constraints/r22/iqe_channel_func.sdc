# Channel partition of release 2.2, func mode: release 2.1's constraints and FMT's crossing
source [file join [file dirname [info script]] .. iqe_channel_func.sdc]
source [file join [file dirname [info script]] iqe_channel_format.sdc]
