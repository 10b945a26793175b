# CUT RESISTANCE FOR EXTRACTION
# The technology LEF gives the cuts no resistance, so OpenRCX would extract every via as a short. The cuts take
# the platform's resistance per cut (its setRC.tcl, in ohms here), which the estimates before routing use too.
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
