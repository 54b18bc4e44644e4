set mode shift
source [file join [file dirname [info script]] rcu_tile.sdc]
