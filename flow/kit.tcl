set platform $::env(FLOW_HOME)/platforms/asap7
set thresholds {L R}

source $platform/liberty_suppressions.tcl

# the SDCs count port budgets with signoff's clock arrival helper, which is kept beside the installed command
source [file join [file dirname [file dirname [exec readlink -f [lindex [auto_execok signoff] 0]]]] sdc.tcl]
suppress_message PPL 70

# a stage may name its own corners beforehand, as the lane's views do with one corner a session
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
  foreach vt $thresholds {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_${release}
    }
  }
}
