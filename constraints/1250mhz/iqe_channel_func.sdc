# Channel partition of the 1.25 GHz grade, functional sign-off mode
set sdc_mode func
source [file join [file dirname [info script]] iqe_channel_common.sdc]
