# the SRAM has a typical view only, which serves every corner under the SDC's derate
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty -corner $corner build/ilkn_lane/views/ilkn_lane_$corner.lib
}
