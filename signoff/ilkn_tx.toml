include = "signoff/ilkn_tx.limits.toml"
design = "design.json"

[files]
synth = "build/ilkn_tx/1_synth.v"
odb = "build/ilkn_tx/6_final.odb"
gds = "build/ilkn_tx/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ilkn_tx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilkn_tx.shift.sdc"]

# supplies
# each rail has a bump every 50 um in both directions, VSS 25 um from VDD in both, and a bump's 16 um pad feeds
# every M9 strap of its rail beneath it
[power]
# feed points, written by flow/ilkn_tx/bumps.py
sources.VDD = [
  ["M9", 15.535, 18.000], ["M9", 15.535, 20.000], ["M9", 15.535, 22.000], ["M9", 15.535, 24.000],
  ["M9", 15.535, 26.000], ["M9", 15.535, 28.000], ["M9", 15.535, 30.000], ["M9", 15.535, 32.000],
  ["M9", 21.785, 18.000], ["M9", 21.785, 20.000], ["M9", 21.785, 22.000], ["M9", 21.785, 24.000],
  ["M9", 21.785, 26.000], ["M9", 21.785, 28.000], ["M9", 21.785, 30.000], ["M9", 21.785, 32.000],
  ["M9", 65.535, 18.000], ["M9", 65.535, 20.000], ["M9", 65.535, 22.000], ["M9", 65.535, 24.000],
  ["M9", 65.535, 26.000], ["M9", 65.535, 28.000], ["M9", 65.535, 30.000], ["M9", 65.535, 32.000],
  ["M9", 71.785, 18.000], ["M9", 71.785, 20.000], ["M9", 71.785, 22.000], ["M9", 71.785, 24.000],
  ["M9", 71.785, 26.000], ["M9", 71.785, 28.000], ["M9", 71.785, 30.000], ["M9", 71.785, 32.000],
  ["M9", 115.535, 18.000], ["M9", 115.535, 20.000], ["M9", 115.535, 22.000], ["M9", 115.535, 24.000],
  ["M9", 115.535, 26.000], ["M9", 115.535, 28.000], ["M9", 115.535, 30.000], ["M9", 115.535, 32.000],
  ["M9", 121.785, 18.000], ["M9", 121.785, 20.000], ["M9", 121.785, 22.000], ["M9", 121.785, 24.000],
  ["M9", 121.785, 26.000], ["M9", 121.785, 28.000], ["M9", 121.785, 30.000], ["M9", 121.785, 32.000],
  ["M9", 165.535, 18.000], ["M9", 165.535, 20.000], ["M9", 165.535, 22.000], ["M9", 165.535, 24.000],
  ["M9", 165.535, 26.000], ["M9", 165.535, 28.000], ["M9", 165.535, 30.000], ["M9", 165.535, 32.000],
  ["M9", 171.785, 18.000], ["M9", 171.785, 20.000], ["M9", 171.785, 22.000], ["M9", 171.785, 24.000],
  ["M9", 171.785, 26.000], ["M9", 171.785, 28.000], ["M9", 171.785, 30.000], ["M9", 171.785, 32.000],
  ["M9", 215.535, 18.000], ["M9", 215.535, 20.000], ["M9", 215.535, 22.000], ["M9", 215.535, 24.000],
  ["M9", 215.535, 26.000], ["M9", 215.535, 28.000], ["M9", 215.535, 30.000], ["M9", 215.535, 32.000],
  ["M9", 221.785, 18.000], ["M9", 221.785, 20.000], ["M9", 221.785, 22.000], ["M9", 221.785, 24.000],
  ["M9", 221.785, 26.000], ["M9", 221.785, 28.000], ["M9", 221.785, 30.000], ["M9", 221.785, 32.000],
  ["M9", 265.535, 18.000], ["M9", 265.535, 20.000], ["M9", 265.535, 22.000], ["M9", 265.535, 24.000],
  ["M9", 265.535, 26.000], ["M9", 265.535, 28.000], ["M9", 265.535, 30.000], ["M9", 265.535, 32.000],
  ["M9", 271.785, 18.000], ["M9", 271.785, 20.000], ["M9", 271.785, 22.000], ["M9", 271.785, 24.000],
  ["M9", 271.785, 26.000], ["M9", 271.785, 28.000], ["M9", 271.785, 30.000], ["M9", 271.785, 32.000],
  ["M9", 315.535, 18.000], ["M9", 315.535, 20.000], ["M9", 315.535, 22.000], ["M9", 315.535, 24.000],
  ["M9", 315.535, 26.000], ["M9", 315.535, 28.000], ["M9", 315.535, 30.000], ["M9", 315.535, 32.000],
  ["M9", 321.785, 18.000], ["M9", 321.785, 20.000], ["M9", 321.785, 22.000], ["M9", 321.785, 24.000],
  ["M9", 321.785, 26.000], ["M9", 321.785, 28.000], ["M9", 321.785, 30.000], ["M9", 321.785, 32.000],
  ["M9", 365.535, 18.000], ["M9", 365.535, 20.000], ["M9", 365.535, 22.000], ["M9", 365.535, 24.000],
  ["M9", 365.535, 26.000], ["M9", 365.535, 28.000], ["M9", 365.535, 30.000], ["M9", 365.535, 32.000],
  ["M9", 371.785, 18.000], ["M9", 371.785, 20.000], ["M9", 371.785, 22.000], ["M9", 371.785, 24.000],
  ["M9", 371.785, 26.000], ["M9", 371.785, 28.000], ["M9", 371.785, 30.000], ["M9", 371.785, 32.000],
  ["M9", 15.535, 68.000], ["M9", 15.535, 70.000], ["M9", 15.535, 72.000], ["M9", 15.535, 74.000],
  ["M9", 15.535, 76.000], ["M9", 15.535, 78.000], ["M9", 15.535, 80.000], ["M9", 15.535, 82.000],
  ["M9", 21.785, 68.000], ["M9", 21.785, 70.000], ["M9", 21.785, 72.000], ["M9", 21.785, 74.000],
  ["M9", 21.785, 76.000], ["M9", 21.785, 78.000], ["M9", 21.785, 80.000], ["M9", 21.785, 82.000],
  ["M9", 65.535, 68.000], ["M9", 65.535, 70.000], ["M9", 65.535, 72.000], ["M9", 65.535, 74.000],
  ["M9", 65.535, 76.000], ["M9", 65.535, 78.000], ["M9", 65.535, 80.000], ["M9", 65.535, 82.000],
  ["M9", 71.785, 68.000], ["M9", 71.785, 70.000], ["M9", 71.785, 72.000], ["M9", 71.785, 74.000],
  ["M9", 71.785, 76.000], ["M9", 71.785, 78.000], ["M9", 71.785, 80.000], ["M9", 71.785, 82.000],
  ["M9", 115.535, 68.000], ["M9", 115.535, 70.000], ["M9", 115.535, 72.000], ["M9", 115.535, 74.000],
  ["M9", 115.535, 76.000], ["M9", 115.535, 78.000], ["M9", 115.535, 80.000], ["M9", 115.535, 82.000],
  ["M9", 121.785, 68.000], ["M9", 121.785, 70.000], ["M9", 121.785, 72.000], ["M9", 121.785, 74.000],
  ["M9", 121.785, 76.000], ["M9", 121.785, 78.000], ["M9", 121.785, 80.000], ["M9", 121.785, 82.000],
  ["M9", 165.535, 68.000], ["M9", 165.535, 70.000], ["M9", 165.535, 72.000], ["M9", 165.535, 74.000],
  ["M9", 165.535, 76.000], ["M9", 165.535, 78.000], ["M9", 165.535, 80.000], ["M9", 165.535, 82.000],
  ["M9", 171.785, 68.000], ["M9", 171.785, 70.000], ["M9", 171.785, 72.000], ["M9", 171.785, 74.000],
  ["M9", 171.785, 76.000], ["M9", 171.785, 78.000], ["M9", 171.785, 80.000], ["M9", 171.785, 82.000],
  ["M9", 215.535, 68.000], ["M9", 215.535, 70.000], ["M9", 215.535, 72.000], ["M9", 215.535, 74.000],
  ["M9", 215.535, 76.000], ["M9", 215.535, 78.000], ["M9", 215.535, 80.000], ["M9", 215.535, 82.000],
  ["M9", 221.785, 68.000], ["M9", 221.785, 70.000], ["M9", 221.785, 72.000], ["M9", 221.785, 74.000],
  ["M9", 221.785, 76.000], ["M9", 221.785, 78.000], ["M9", 221.785, 80.000], ["M9", 221.785, 82.000],
  ["M9", 265.535, 68.000], ["M9", 265.535, 70.000], ["M9", 265.535, 72.000], ["M9", 265.535, 74.000],
  ["M9", 265.535, 76.000], ["M9", 265.535, 78.000], ["M9", 265.535, 80.000], ["M9", 265.535, 82.000],
  ["M9", 271.785, 68.000], ["M9", 271.785, 70.000], ["M9", 271.785, 72.000], ["M9", 271.785, 74.000],
  ["M9", 271.785, 76.000], ["M9", 271.785, 78.000], ["M9", 271.785, 80.000], ["M9", 271.785, 82.000],
  ["M9", 315.535, 68.000], ["M9", 315.535, 70.000], ["M9", 315.535, 72.000], ["M9", 315.535, 74.000],
  ["M9", 315.535, 76.000], ["M9", 315.535, 78.000], ["M9", 315.535, 80.000], ["M9", 315.535, 82.000],
  ["M9", 321.785, 68.000], ["M9", 321.785, 70.000], ["M9", 321.785, 72.000], ["M9", 321.785, 74.000],
  ["M9", 321.785, 76.000], ["M9", 321.785, 78.000], ["M9", 321.785, 80.000], ["M9", 321.785, 82.000],
  ["M9", 365.535, 68.000], ["M9", 365.535, 70.000], ["M9", 365.535, 72.000], ["M9", 365.535, 74.000],
  ["M9", 365.535, 76.000], ["M9", 365.535, 78.000], ["M9", 365.535, 80.000], ["M9", 365.535, 82.000],
  ["M9", 371.785, 68.000], ["M9", 371.785, 70.000], ["M9", 371.785, 72.000], ["M9", 371.785, 74.000],
  ["M9", 371.785, 76.000], ["M9", 371.785, 78.000], ["M9", 371.785, 80.000], ["M9", 371.785, 82.000],
  ["M9", 15.535, 118.000], ["M9", 15.535, 120.000], ["M9", 15.535, 122.000], ["M9", 15.535, 124.000],
  ["M9", 15.535, 126.000], ["M9", 15.535, 128.000], ["M9", 15.535, 130.000], ["M9", 15.535, 132.000],
  ["M9", 21.785, 118.000], ["M9", 21.785, 120.000], ["M9", 21.785, 122.000], ["M9", 21.785, 124.000],
  ["M9", 21.785, 126.000], ["M9", 21.785, 128.000], ["M9", 21.785, 130.000], ["M9", 21.785, 132.000],
  ["M9", 65.535, 118.000], ["M9", 65.535, 120.000], ["M9", 65.535, 122.000], ["M9", 65.535, 124.000],
  ["M9", 65.535, 126.000], ["M9", 65.535, 128.000], ["M9", 65.535, 130.000], ["M9", 65.535, 132.000],
  ["M9", 71.785, 118.000], ["M9", 71.785, 120.000], ["M9", 71.785, 122.000], ["M9", 71.785, 124.000],
  ["M9", 71.785, 126.000], ["M9", 71.785, 128.000], ["M9", 71.785, 130.000], ["M9", 71.785, 132.000],
  ["M9", 115.535, 118.000], ["M9", 115.535, 120.000], ["M9", 115.535, 122.000], ["M9", 115.535, 124.000],
  ["M9", 115.535, 126.000], ["M9", 115.535, 128.000], ["M9", 115.535, 130.000], ["M9", 115.535, 132.000],
  ["M9", 121.785, 118.000], ["M9", 121.785, 120.000], ["M9", 121.785, 122.000], ["M9", 121.785, 124.000],
  ["M9", 121.785, 126.000], ["M9", 121.785, 128.000], ["M9", 121.785, 130.000], ["M9", 121.785, 132.000],
  ["M9", 165.535, 118.000], ["M9", 165.535, 120.000], ["M9", 165.535, 122.000], ["M9", 165.535, 124.000],
  ["M9", 165.535, 126.000], ["M9", 165.535, 128.000], ["M9", 165.535, 130.000], ["M9", 165.535, 132.000],
  ["M9", 171.785, 118.000], ["M9", 171.785, 120.000], ["M9", 171.785, 122.000], ["M9", 171.785, 124.000],
  ["M9", 171.785, 126.000], ["M9", 171.785, 128.000], ["M9", 171.785, 130.000], ["M9", 171.785, 132.000],
  ["M9", 215.535, 118.000], ["M9", 215.535, 120.000], ["M9", 215.535, 122.000], ["M9", 215.535, 124.000],
  ["M9", 215.535, 126.000], ["M9", 215.535, 128.000], ["M9", 215.535, 130.000], ["M9", 215.535, 132.000],
  ["M9", 221.785, 118.000], ["M9", 221.785, 120.000], ["M9", 221.785, 122.000], ["M9", 221.785, 124.000],
  ["M9", 221.785, 126.000], ["M9", 221.785, 128.000], ["M9", 221.785, 130.000], ["M9", 221.785, 132.000],
  ["M9", 265.535, 118.000], ["M9", 265.535, 120.000], ["M9", 265.535, 122.000], ["M9", 265.535, 124.000],
  ["M9", 265.535, 126.000], ["M9", 265.535, 128.000], ["M9", 265.535, 130.000], ["M9", 265.535, 132.000],
  ["M9", 271.785, 118.000], ["M9", 271.785, 120.000], ["M9", 271.785, 122.000], ["M9", 271.785, 124.000],
  ["M9", 271.785, 126.000], ["M9", 271.785, 128.000], ["M9", 271.785, 130.000], ["M9", 271.785, 132.000],
  ["M9", 315.535, 118.000], ["M9", 315.535, 120.000], ["M9", 315.535, 122.000], ["M9", 315.535, 124.000],
  ["M9", 315.535, 126.000], ["M9", 315.535, 128.000], ["M9", 315.535, 130.000], ["M9", 315.535, 132.000],
  ["M9", 321.785, 118.000], ["M9", 321.785, 120.000], ["M9", 321.785, 122.000], ["M9", 321.785, 124.000],
  ["M9", 321.785, 126.000], ["M9", 321.785, 128.000], ["M9", 321.785, 130.000], ["M9", 321.785, 132.000],
  ["M9", 365.535, 118.000], ["M9", 365.535, 120.000], ["M9", 365.535, 122.000], ["M9", 365.535, 124.000],
  ["M9", 365.535, 126.000], ["M9", 365.535, 128.000], ["M9", 365.535, 130.000], ["M9", 365.535, 132.000],
  ["M9", 371.785, 118.000], ["M9", 371.785, 120.000], ["M9", 371.785, 122.000], ["M9", 371.785, 124.000],
  ["M9", 371.785, 126.000], ["M9", 371.785, 128.000], ["M9", 371.785, 130.000], ["M9", 371.785, 132.000],
  ["M9", 15.535, 168.000], ["M9", 15.535, 170.000], ["M9", 15.535, 172.000], ["M9", 15.535, 174.000],
  ["M9", 15.535, 176.000], ["M9", 15.535, 178.000], ["M9", 15.535, 180.000], ["M9", 15.535, 182.000],
  ["M9", 21.785, 168.000], ["M9", 21.785, 170.000], ["M9", 21.785, 172.000], ["M9", 21.785, 174.000],
  ["M9", 21.785, 176.000], ["M9", 21.785, 178.000], ["M9", 21.785, 180.000], ["M9", 21.785, 182.000],
  ["M9", 65.535, 168.000], ["M9", 65.535, 170.000], ["M9", 65.535, 172.000], ["M9", 65.535, 174.000],
  ["M9", 65.535, 176.000], ["M9", 65.535, 178.000], ["M9", 65.535, 180.000], ["M9", 65.535, 182.000],
  ["M9", 71.785, 168.000], ["M9", 71.785, 170.000], ["M9", 71.785, 172.000], ["M9", 71.785, 174.000],
  ["M9", 71.785, 176.000], ["M9", 71.785, 178.000], ["M9", 71.785, 180.000], ["M9", 71.785, 182.000],
  ["M9", 115.535, 168.000], ["M9", 115.535, 170.000], ["M9", 115.535, 172.000], ["M9", 115.535, 174.000],
  ["M9", 115.535, 176.000], ["M9", 115.535, 178.000], ["M9", 115.535, 180.000], ["M9", 115.535, 182.000],
  ["M9", 121.785, 168.000], ["M9", 121.785, 170.000], ["M9", 121.785, 172.000], ["M9", 121.785, 174.000],
  ["M9", 121.785, 176.000], ["M9", 121.785, 178.000], ["M9", 121.785, 180.000], ["M9", 121.785, 182.000],
  ["M9", 165.535, 168.000], ["M9", 165.535, 170.000], ["M9", 165.535, 172.000], ["M9", 165.535, 174.000],
  ["M9", 165.535, 176.000], ["M9", 165.535, 178.000], ["M9", 165.535, 180.000], ["M9", 165.535, 182.000],
  ["M9", 171.785, 168.000], ["M9", 171.785, 170.000], ["M9", 171.785, 172.000], ["M9", 171.785, 174.000],
  ["M9", 171.785, 176.000], ["M9", 171.785, 178.000], ["M9", 171.785, 180.000], ["M9", 171.785, 182.000],
  ["M9", 215.535, 168.000], ["M9", 215.535, 170.000], ["M9", 215.535, 172.000], ["M9", 215.535, 174.000],
  ["M9", 215.535, 176.000], ["M9", 215.535, 178.000], ["M9", 215.535, 180.000], ["M9", 215.535, 182.000],
  ["M9", 221.785, 168.000], ["M9", 221.785, 170.000], ["M9", 221.785, 172.000], ["M9", 221.785, 174.000],
  ["M9", 221.785, 176.000], ["M9", 221.785, 178.000], ["M9", 221.785, 180.000], ["M9", 221.785, 182.000],
  ["M9", 265.535, 168.000], ["M9", 265.535, 170.000], ["M9", 265.535, 172.000], ["M9", 265.535, 174.000],
  ["M9", 265.535, 176.000], ["M9", 265.535, 178.000], ["M9", 265.535, 180.000], ["M9", 265.535, 182.000],
  ["M9", 271.785, 168.000], ["M9", 271.785, 170.000], ["M9", 271.785, 172.000], ["M9", 271.785, 174.000],
  ["M9", 271.785, 176.000], ["M9", 271.785, 178.000], ["M9", 271.785, 180.000], ["M9", 271.785, 182.000],
  ["M9", 315.535, 168.000], ["M9", 315.535, 170.000], ["M9", 315.535, 172.000], ["M9", 315.535, 174.000],
  ["M9", 315.535, 176.000], ["M9", 315.535, 178.000], ["M9", 315.535, 180.000], ["M9", 315.535, 182.000],
  ["M9", 321.785, 168.000], ["M9", 321.785, 170.000], ["M9", 321.785, 172.000], ["M9", 321.785, 174.000],
  ["M9", 321.785, 176.000], ["M9", 321.785, 178.000], ["M9", 321.785, 180.000], ["M9", 321.785, 182.000],
  ["M9", 365.535, 168.000], ["M9", 365.535, 170.000], ["M9", 365.535, 172.000], ["M9", 365.535, 174.000],
  ["M9", 365.535, 176.000], ["M9", 365.535, 178.000], ["M9", 365.535, 180.000], ["M9", 365.535, 182.000],
  ["M9", 371.785, 168.000], ["M9", 371.785, 170.000], ["M9", 371.785, 172.000], ["M9", 371.785, 174.000],
  ["M9", 371.785, 176.000], ["M9", 371.785, 178.000], ["M9", 371.785, 180.000], ["M9", 371.785, 182.000],
]
sources.VSS = [
  ["M9", 37.410, 43.000], ["M9", 37.410, 45.000], ["M9", 37.410, 47.000], ["M9", 37.410, 49.000],
  ["M9", 37.410, 51.000], ["M9", 37.410, 53.000], ["M9", 37.410, 55.000], ["M9", 37.410, 57.000],
  ["M9", 43.660, 43.000], ["M9", 43.660, 45.000], ["M9", 43.660, 47.000], ["M9", 43.660, 49.000],
  ["M9", 43.660, 51.000], ["M9", 43.660, 53.000], ["M9", 43.660, 55.000], ["M9", 43.660, 57.000],
  ["M9", 49.910, 43.000], ["M9", 49.910, 45.000], ["M9", 49.910, 47.000], ["M9", 49.910, 49.000],
  ["M9", 49.910, 51.000], ["M9", 49.910, 53.000], ["M9", 49.910, 55.000], ["M9", 49.910, 57.000],
  ["M9", 87.410, 43.000], ["M9", 87.410, 45.000], ["M9", 87.410, 47.000], ["M9", 87.410, 49.000],
  ["M9", 87.410, 51.000], ["M9", 87.410, 53.000], ["M9", 87.410, 55.000], ["M9", 87.410, 57.000],
  ["M9", 93.660, 43.000], ["M9", 93.660, 45.000], ["M9", 93.660, 47.000], ["M9", 93.660, 49.000],
  ["M9", 93.660, 51.000], ["M9", 93.660, 53.000], ["M9", 93.660, 55.000], ["M9", 93.660, 57.000],
  ["M9", 99.910, 43.000], ["M9", 99.910, 45.000], ["M9", 99.910, 47.000], ["M9", 99.910, 49.000],
  ["M9", 99.910, 51.000], ["M9", 99.910, 53.000], ["M9", 99.910, 55.000], ["M9", 99.910, 57.000],
  ["M9", 137.410, 43.000], ["M9", 137.410, 45.000], ["M9", 137.410, 47.000], ["M9", 137.410, 49.000],
  ["M9", 137.410, 51.000], ["M9", 137.410, 53.000], ["M9", 137.410, 55.000], ["M9", 137.410, 57.000],
  ["M9", 143.660, 43.000], ["M9", 143.660, 45.000], ["M9", 143.660, 47.000], ["M9", 143.660, 49.000],
  ["M9", 143.660, 51.000], ["M9", 143.660, 53.000], ["M9", 143.660, 55.000], ["M9", 143.660, 57.000],
  ["M9", 149.910, 43.000], ["M9", 149.910, 45.000], ["M9", 149.910, 47.000], ["M9", 149.910, 49.000],
  ["M9", 149.910, 51.000], ["M9", 149.910, 53.000], ["M9", 149.910, 55.000], ["M9", 149.910, 57.000],
  ["M9", 187.410, 43.000], ["M9", 187.410, 45.000], ["M9", 187.410, 47.000], ["M9", 187.410, 49.000],
  ["M9", 187.410, 51.000], ["M9", 187.410, 53.000], ["M9", 187.410, 55.000], ["M9", 187.410, 57.000],
  ["M9", 193.660, 43.000], ["M9", 193.660, 45.000], ["M9", 193.660, 47.000], ["M9", 193.660, 49.000],
  ["M9", 193.660, 51.000], ["M9", 193.660, 53.000], ["M9", 193.660, 55.000], ["M9", 193.660, 57.000],
  ["M9", 199.910, 43.000], ["M9", 199.910, 45.000], ["M9", 199.910, 47.000], ["M9", 199.910, 49.000],
  ["M9", 199.910, 51.000], ["M9", 199.910, 53.000], ["M9", 199.910, 55.000], ["M9", 199.910, 57.000],
  ["M9", 237.410, 43.000], ["M9", 237.410, 45.000], ["M9", 237.410, 47.000], ["M9", 237.410, 49.000],
  ["M9", 237.410, 51.000], ["M9", 237.410, 53.000], ["M9", 237.410, 55.000], ["M9", 237.410, 57.000],
  ["M9", 243.660, 43.000], ["M9", 243.660, 45.000], ["M9", 243.660, 47.000], ["M9", 243.660, 49.000],
  ["M9", 243.660, 51.000], ["M9", 243.660, 53.000], ["M9", 243.660, 55.000], ["M9", 243.660, 57.000],
  ["M9", 249.910, 43.000], ["M9", 249.910, 45.000], ["M9", 249.910, 47.000], ["M9", 249.910, 49.000],
  ["M9", 249.910, 51.000], ["M9", 249.910, 53.000], ["M9", 249.910, 55.000], ["M9", 249.910, 57.000],
  ["M9", 287.410, 43.000], ["M9", 287.410, 45.000], ["M9", 287.410, 47.000], ["M9", 287.410, 49.000],
  ["M9", 287.410, 51.000], ["M9", 287.410, 53.000], ["M9", 287.410, 55.000], ["M9", 287.410, 57.000],
  ["M9", 293.660, 43.000], ["M9", 293.660, 45.000], ["M9", 293.660, 47.000], ["M9", 293.660, 49.000],
  ["M9", 293.660, 51.000], ["M9", 293.660, 53.000], ["M9", 293.660, 55.000], ["M9", 293.660, 57.000],
  ["M9", 299.910, 43.000], ["M9", 299.910, 45.000], ["M9", 299.910, 47.000], ["M9", 299.910, 49.000],
  ["M9", 299.910, 51.000], ["M9", 299.910, 53.000], ["M9", 299.910, 55.000], ["M9", 299.910, 57.000],
  ["M9", 337.410, 43.000], ["M9", 337.410, 45.000], ["M9", 337.410, 47.000], ["M9", 337.410, 49.000],
  ["M9", 337.410, 51.000], ["M9", 337.410, 53.000], ["M9", 337.410, 55.000], ["M9", 337.410, 57.000],
  ["M9", 343.660, 43.000], ["M9", 343.660, 45.000], ["M9", 343.660, 47.000], ["M9", 343.660, 49.000],
  ["M9", 343.660, 51.000], ["M9", 343.660, 53.000], ["M9", 343.660, 55.000], ["M9", 343.660, 57.000],
  ["M9", 349.910, 43.000], ["M9", 349.910, 45.000], ["M9", 349.910, 47.000], ["M9", 349.910, 49.000],
  ["M9", 349.910, 51.000], ["M9", 349.910, 53.000], ["M9", 349.910, 55.000], ["M9", 349.910, 57.000],
  ["M9", 387.410, 43.000], ["M9", 387.410, 45.000], ["M9", 387.410, 47.000], ["M9", 387.410, 49.000],
  ["M9", 387.410, 51.000], ["M9", 387.410, 53.000], ["M9", 387.410, 55.000], ["M9", 387.410, 57.000],
  ["M9", 393.660, 43.000], ["M9", 393.660, 45.000], ["M9", 393.660, 47.000], ["M9", 393.660, 49.000],
  ["M9", 393.660, 51.000], ["M9", 393.660, 53.000], ["M9", 393.660, 55.000], ["M9", 393.660, 57.000],
  ["M9", 399.910, 43.000], ["M9", 399.910, 45.000], ["M9", 399.910, 47.000], ["M9", 399.910, 49.000],
  ["M9", 399.910, 51.000], ["M9", 399.910, 53.000], ["M9", 399.910, 55.000], ["M9", 399.910, 57.000],
  ["M9", 37.410, 93.000], ["M9", 37.410, 95.000], ["M9", 37.410, 97.000], ["M9", 37.410, 99.000],
  ["M9", 37.410, 101.000], ["M9", 37.410, 103.000], ["M9", 37.410, 105.000], ["M9", 37.410, 107.000],
  ["M9", 43.660, 93.000], ["M9", 43.660, 95.000], ["M9", 43.660, 97.000], ["M9", 43.660, 99.000],
  ["M9", 43.660, 101.000], ["M9", 43.660, 103.000], ["M9", 43.660, 105.000], ["M9", 43.660, 107.000],
  ["M9", 49.910, 93.000], ["M9", 49.910, 95.000], ["M9", 49.910, 97.000], ["M9", 49.910, 99.000],
  ["M9", 49.910, 101.000], ["M9", 49.910, 103.000], ["M9", 49.910, 105.000], ["M9", 49.910, 107.000],
  ["M9", 87.410, 93.000], ["M9", 87.410, 95.000], ["M9", 87.410, 97.000], ["M9", 87.410, 99.000],
  ["M9", 87.410, 101.000], ["M9", 87.410, 103.000], ["M9", 87.410, 105.000], ["M9", 87.410, 107.000],
  ["M9", 93.660, 93.000], ["M9", 93.660, 95.000], ["M9", 93.660, 97.000], ["M9", 93.660, 99.000],
  ["M9", 93.660, 101.000], ["M9", 93.660, 103.000], ["M9", 93.660, 105.000], ["M9", 93.660, 107.000],
  ["M9", 99.910, 93.000], ["M9", 99.910, 95.000], ["M9", 99.910, 97.000], ["M9", 99.910, 99.000],
  ["M9", 99.910, 101.000], ["M9", 99.910, 103.000], ["M9", 99.910, 105.000], ["M9", 99.910, 107.000],
  ["M9", 137.410, 93.000], ["M9", 137.410, 95.000], ["M9", 137.410, 97.000], ["M9", 137.410, 99.000],
  ["M9", 137.410, 101.000], ["M9", 137.410, 103.000], ["M9", 137.410, 105.000], ["M9", 137.410, 107.000],
  ["M9", 143.660, 93.000], ["M9", 143.660, 95.000], ["M9", 143.660, 97.000], ["M9", 143.660, 99.000],
  ["M9", 143.660, 101.000], ["M9", 143.660, 103.000], ["M9", 143.660, 105.000], ["M9", 143.660, 107.000],
  ["M9", 149.910, 93.000], ["M9", 149.910, 95.000], ["M9", 149.910, 97.000], ["M9", 149.910, 99.000],
  ["M9", 149.910, 101.000], ["M9", 149.910, 103.000], ["M9", 149.910, 105.000], ["M9", 149.910, 107.000],
  ["M9", 187.410, 93.000], ["M9", 187.410, 95.000], ["M9", 187.410, 97.000], ["M9", 187.410, 99.000],
  ["M9", 187.410, 101.000], ["M9", 187.410, 103.000], ["M9", 187.410, 105.000], ["M9", 187.410, 107.000],
  ["M9", 193.660, 93.000], ["M9", 193.660, 95.000], ["M9", 193.660, 97.000], ["M9", 193.660, 99.000],
  ["M9", 193.660, 101.000], ["M9", 193.660, 103.000], ["M9", 193.660, 105.000], ["M9", 193.660, 107.000],
  ["M9", 199.910, 93.000], ["M9", 199.910, 95.000], ["M9", 199.910, 97.000], ["M9", 199.910, 99.000],
  ["M9", 199.910, 101.000], ["M9", 199.910, 103.000], ["M9", 199.910, 105.000], ["M9", 199.910, 107.000],
  ["M9", 237.410, 93.000], ["M9", 237.410, 95.000], ["M9", 237.410, 97.000], ["M9", 237.410, 99.000],
  ["M9", 237.410, 101.000], ["M9", 237.410, 103.000], ["M9", 237.410, 105.000], ["M9", 237.410, 107.000],
  ["M9", 243.660, 93.000], ["M9", 243.660, 95.000], ["M9", 243.660, 97.000], ["M9", 243.660, 99.000],
  ["M9", 243.660, 101.000], ["M9", 243.660, 103.000], ["M9", 243.660, 105.000], ["M9", 243.660, 107.000],
  ["M9", 249.910, 93.000], ["M9", 249.910, 95.000], ["M9", 249.910, 97.000], ["M9", 249.910, 99.000],
  ["M9", 249.910, 101.000], ["M9", 249.910, 103.000], ["M9", 249.910, 105.000], ["M9", 249.910, 107.000],
  ["M9", 287.410, 93.000], ["M9", 287.410, 95.000], ["M9", 287.410, 97.000], ["M9", 287.410, 99.000],
  ["M9", 287.410, 101.000], ["M9", 287.410, 103.000], ["M9", 287.410, 105.000], ["M9", 287.410, 107.000],
  ["M9", 293.660, 93.000], ["M9", 293.660, 95.000], ["M9", 293.660, 97.000], ["M9", 293.660, 99.000],
  ["M9", 293.660, 101.000], ["M9", 293.660, 103.000], ["M9", 293.660, 105.000], ["M9", 293.660, 107.000],
  ["M9", 299.910, 93.000], ["M9", 299.910, 95.000], ["M9", 299.910, 97.000], ["M9", 299.910, 99.000],
  ["M9", 299.910, 101.000], ["M9", 299.910, 103.000], ["M9", 299.910, 105.000], ["M9", 299.910, 107.000],
  ["M9", 337.410, 93.000], ["M9", 337.410, 95.000], ["M9", 337.410, 97.000], ["M9", 337.410, 99.000],
  ["M9", 337.410, 101.000], ["M9", 337.410, 103.000], ["M9", 337.410, 105.000], ["M9", 337.410, 107.000],
  ["M9", 343.660, 93.000], ["M9", 343.660, 95.000], ["M9", 343.660, 97.000], ["M9", 343.660, 99.000],
  ["M9", 343.660, 101.000], ["M9", 343.660, 103.000], ["M9", 343.660, 105.000], ["M9", 343.660, 107.000],
  ["M9", 349.910, 93.000], ["M9", 349.910, 95.000], ["M9", 349.910, 97.000], ["M9", 349.910, 99.000],
  ["M9", 349.910, 101.000], ["M9", 349.910, 103.000], ["M9", 349.910, 105.000], ["M9", 349.910, 107.000],
  ["M9", 387.410, 93.000], ["M9", 387.410, 95.000], ["M9", 387.410, 97.000], ["M9", 387.410, 99.000],
  ["M9", 387.410, 101.000], ["M9", 387.410, 103.000], ["M9", 387.410, 105.000], ["M9", 387.410, 107.000],
  ["M9", 393.660, 93.000], ["M9", 393.660, 95.000], ["M9", 393.660, 97.000], ["M9", 393.660, 99.000],
  ["M9", 393.660, 101.000], ["M9", 393.660, 103.000], ["M9", 393.660, 105.000], ["M9", 393.660, 107.000],
  ["M9", 399.910, 93.000], ["M9", 399.910, 95.000], ["M9", 399.910, 97.000], ["M9", 399.910, 99.000],
  ["M9", 399.910, 101.000], ["M9", 399.910, 103.000], ["M9", 399.910, 105.000], ["M9", 399.910, 107.000],
  ["M9", 37.410, 143.000], ["M9", 37.410, 145.000], ["M9", 37.410, 147.000], ["M9", 37.410, 149.000],
  ["M9", 37.410, 151.000], ["M9", 37.410, 153.000], ["M9", 37.410, 155.000], ["M9", 37.410, 157.000],
  ["M9", 43.660, 143.000], ["M9", 43.660, 145.000], ["M9", 43.660, 147.000], ["M9", 43.660, 149.000],
  ["M9", 43.660, 151.000], ["M9", 43.660, 153.000], ["M9", 43.660, 155.000], ["M9", 43.660, 157.000],
  ["M9", 49.910, 143.000], ["M9", 49.910, 145.000], ["M9", 49.910, 147.000], ["M9", 49.910, 149.000],
  ["M9", 49.910, 151.000], ["M9", 49.910, 153.000], ["M9", 49.910, 155.000], ["M9", 49.910, 157.000],
  ["M9", 87.410, 143.000], ["M9", 87.410, 145.000], ["M9", 87.410, 147.000], ["M9", 87.410, 149.000],
  ["M9", 87.410, 151.000], ["M9", 87.410, 153.000], ["M9", 87.410, 155.000], ["M9", 87.410, 157.000],
  ["M9", 93.660, 143.000], ["M9", 93.660, 145.000], ["M9", 93.660, 147.000], ["M9", 93.660, 149.000],
  ["M9", 93.660, 151.000], ["M9", 93.660, 153.000], ["M9", 93.660, 155.000], ["M9", 93.660, 157.000],
  ["M9", 99.910, 143.000], ["M9", 99.910, 145.000], ["M9", 99.910, 147.000], ["M9", 99.910, 149.000],
  ["M9", 99.910, 151.000], ["M9", 99.910, 153.000], ["M9", 99.910, 155.000], ["M9", 99.910, 157.000],
  ["M9", 137.410, 143.000], ["M9", 137.410, 145.000], ["M9", 137.410, 147.000], ["M9", 137.410, 149.000],
  ["M9", 137.410, 151.000], ["M9", 137.410, 153.000], ["M9", 137.410, 155.000], ["M9", 137.410, 157.000],
  ["M9", 143.660, 143.000], ["M9", 143.660, 145.000], ["M9", 143.660, 147.000], ["M9", 143.660, 149.000],
  ["M9", 143.660, 151.000], ["M9", 143.660, 153.000], ["M9", 143.660, 155.000], ["M9", 143.660, 157.000],
  ["M9", 149.910, 143.000], ["M9", 149.910, 145.000], ["M9", 149.910, 147.000], ["M9", 149.910, 149.000],
  ["M9", 149.910, 151.000], ["M9", 149.910, 153.000], ["M9", 149.910, 155.000], ["M9", 149.910, 157.000],
  ["M9", 187.410, 143.000], ["M9", 187.410, 145.000], ["M9", 187.410, 147.000], ["M9", 187.410, 149.000],
  ["M9", 187.410, 151.000], ["M9", 187.410, 153.000], ["M9", 187.410, 155.000], ["M9", 187.410, 157.000],
  ["M9", 193.660, 143.000], ["M9", 193.660, 145.000], ["M9", 193.660, 147.000], ["M9", 193.660, 149.000],
  ["M9", 193.660, 151.000], ["M9", 193.660, 153.000], ["M9", 193.660, 155.000], ["M9", 193.660, 157.000],
  ["M9", 199.910, 143.000], ["M9", 199.910, 145.000], ["M9", 199.910, 147.000], ["M9", 199.910, 149.000],
  ["M9", 199.910, 151.000], ["M9", 199.910, 153.000], ["M9", 199.910, 155.000], ["M9", 199.910, 157.000],
  ["M9", 237.410, 143.000], ["M9", 237.410, 145.000], ["M9", 237.410, 147.000], ["M9", 237.410, 149.000],
  ["M9", 237.410, 151.000], ["M9", 237.410, 153.000], ["M9", 237.410, 155.000], ["M9", 237.410, 157.000],
  ["M9", 243.660, 143.000], ["M9", 243.660, 145.000], ["M9", 243.660, 147.000], ["M9", 243.660, 149.000],
  ["M9", 243.660, 151.000], ["M9", 243.660, 153.000], ["M9", 243.660, 155.000], ["M9", 243.660, 157.000],
  ["M9", 249.910, 143.000], ["M9", 249.910, 145.000], ["M9", 249.910, 147.000], ["M9", 249.910, 149.000],
  ["M9", 249.910, 151.000], ["M9", 249.910, 153.000], ["M9", 249.910, 155.000], ["M9", 249.910, 157.000],
  ["M9", 287.410, 143.000], ["M9", 287.410, 145.000], ["M9", 287.410, 147.000], ["M9", 287.410, 149.000],
  ["M9", 287.410, 151.000], ["M9", 287.410, 153.000], ["M9", 287.410, 155.000], ["M9", 287.410, 157.000],
  ["M9", 293.660, 143.000], ["M9", 293.660, 145.000], ["M9", 293.660, 147.000], ["M9", 293.660, 149.000],
  ["M9", 293.660, 151.000], ["M9", 293.660, 153.000], ["M9", 293.660, 155.000], ["M9", 293.660, 157.000],
  ["M9", 299.910, 143.000], ["M9", 299.910, 145.000], ["M9", 299.910, 147.000], ["M9", 299.910, 149.000],
  ["M9", 299.910, 151.000], ["M9", 299.910, 153.000], ["M9", 299.910, 155.000], ["M9", 299.910, 157.000],
  ["M9", 337.410, 143.000], ["M9", 337.410, 145.000], ["M9", 337.410, 147.000], ["M9", 337.410, 149.000],
  ["M9", 337.410, 151.000], ["M9", 337.410, 153.000], ["M9", 337.410, 155.000], ["M9", 337.410, 157.000],
  ["M9", 343.660, 143.000], ["M9", 343.660, 145.000], ["M9", 343.660, 147.000], ["M9", 343.660, 149.000],
  ["M9", 343.660, 151.000], ["M9", 343.660, 153.000], ["M9", 343.660, 155.000], ["M9", 343.660, 157.000],
  ["M9", 349.910, 143.000], ["M9", 349.910, 145.000], ["M9", 349.910, 147.000], ["M9", 349.910, 149.000],
  ["M9", 349.910, 151.000], ["M9", 349.910, 153.000], ["M9", 349.910, 155.000], ["M9", 349.910, 157.000],
  ["M9", 387.410, 143.000], ["M9", 387.410, 145.000], ["M9", 387.410, 147.000], ["M9", 387.410, 149.000],
  ["M9", 387.410, 151.000], ["M9", 387.410, 153.000], ["M9", 387.410, 155.000], ["M9", 387.410, 157.000],
  ["M9", 393.660, 143.000], ["M9", 393.660, 145.000], ["M9", 393.660, 147.000], ["M9", 393.660, 149.000],
  ["M9", 393.660, 151.000], ["M9", 393.660, 153.000], ["M9", 393.660, 155.000], ["M9", 393.660, 157.000],
  ["M9", 399.910, 143.000], ["M9", 399.910, 145.000], ["M9", 399.910, 147.000], ["M9", 399.910, 149.000],
  ["M9", 399.910, 151.000], ["M9", 399.910, 153.000], ["M9", 399.910, 155.000], ["M9", 399.910, 157.000],
  ["M9", 37.410, 193.000], ["M9", 37.410, 195.000], ["M9", 37.410, 197.000], ["M9", 37.410, 199.000],
  ["M9", 37.410, 201.000], ["M9", 37.410, 203.000], ["M9", 37.410, 205.000], ["M9", 37.410, 207.000],
  ["M9", 43.660, 193.000], ["M9", 43.660, 195.000], ["M9", 43.660, 197.000], ["M9", 43.660, 199.000],
  ["M9", 43.660, 201.000], ["M9", 43.660, 203.000], ["M9", 43.660, 205.000], ["M9", 43.660, 207.000],
  ["M9", 49.910, 193.000], ["M9", 49.910, 195.000], ["M9", 49.910, 197.000], ["M9", 49.910, 199.000],
  ["M9", 49.910, 201.000], ["M9", 49.910, 203.000], ["M9", 49.910, 205.000], ["M9", 49.910, 207.000],
  ["M9", 87.410, 193.000], ["M9", 87.410, 195.000], ["M9", 87.410, 197.000], ["M9", 87.410, 199.000],
  ["M9", 87.410, 201.000], ["M9", 87.410, 203.000], ["M9", 87.410, 205.000], ["M9", 87.410, 207.000],
  ["M9", 93.660, 193.000], ["M9", 93.660, 195.000], ["M9", 93.660, 197.000], ["M9", 93.660, 199.000],
  ["M9", 93.660, 201.000], ["M9", 93.660, 203.000], ["M9", 93.660, 205.000], ["M9", 93.660, 207.000],
  ["M9", 99.910, 193.000], ["M9", 99.910, 195.000], ["M9", 99.910, 197.000], ["M9", 99.910, 199.000],
  ["M9", 99.910, 201.000], ["M9", 99.910, 203.000], ["M9", 99.910, 205.000], ["M9", 99.910, 207.000],
  ["M9", 137.410, 193.000], ["M9", 137.410, 195.000], ["M9", 137.410, 197.000], ["M9", 137.410, 199.000],
  ["M9", 137.410, 201.000], ["M9", 137.410, 203.000], ["M9", 137.410, 205.000], ["M9", 137.410, 207.000],
  ["M9", 143.660, 193.000], ["M9", 143.660, 195.000], ["M9", 143.660, 197.000], ["M9", 143.660, 199.000],
  ["M9", 143.660, 201.000], ["M9", 143.660, 203.000], ["M9", 143.660, 205.000], ["M9", 143.660, 207.000],
  ["M9", 149.910, 193.000], ["M9", 149.910, 195.000], ["M9", 149.910, 197.000], ["M9", 149.910, 199.000],
  ["M9", 149.910, 201.000], ["M9", 149.910, 203.000], ["M9", 149.910, 205.000], ["M9", 149.910, 207.000],
  ["M9", 187.410, 193.000], ["M9", 187.410, 195.000], ["M9", 187.410, 197.000], ["M9", 187.410, 199.000],
  ["M9", 187.410, 201.000], ["M9", 187.410, 203.000], ["M9", 187.410, 205.000], ["M9", 187.410, 207.000],
  ["M9", 193.660, 193.000], ["M9", 193.660, 195.000], ["M9", 193.660, 197.000], ["M9", 193.660, 199.000],
  ["M9", 193.660, 201.000], ["M9", 193.660, 203.000], ["M9", 193.660, 205.000], ["M9", 193.660, 207.000],
  ["M9", 199.910, 193.000], ["M9", 199.910, 195.000], ["M9", 199.910, 197.000], ["M9", 199.910, 199.000],
  ["M9", 199.910, 201.000], ["M9", 199.910, 203.000], ["M9", 199.910, 205.000], ["M9", 199.910, 207.000],
  ["M9", 237.410, 193.000], ["M9", 237.410, 195.000], ["M9", 237.410, 197.000], ["M9", 237.410, 199.000],
  ["M9", 237.410, 201.000], ["M9", 237.410, 203.000], ["M9", 237.410, 205.000], ["M9", 237.410, 207.000],
  ["M9", 243.660, 193.000], ["M9", 243.660, 195.000], ["M9", 243.660, 197.000], ["M9", 243.660, 199.000],
  ["M9", 243.660, 201.000], ["M9", 243.660, 203.000], ["M9", 243.660, 205.000], ["M9", 243.660, 207.000],
  ["M9", 249.910, 193.000], ["M9", 249.910, 195.000], ["M9", 249.910, 197.000], ["M9", 249.910, 199.000],
  ["M9", 249.910, 201.000], ["M9", 249.910, 203.000], ["M9", 249.910, 205.000], ["M9", 249.910, 207.000],
  ["M9", 287.410, 193.000], ["M9", 287.410, 195.000], ["M9", 287.410, 197.000], ["M9", 287.410, 199.000],
  ["M9", 287.410, 201.000], ["M9", 287.410, 203.000], ["M9", 287.410, 205.000], ["M9", 287.410, 207.000],
  ["M9", 293.660, 193.000], ["M9", 293.660, 195.000], ["M9", 293.660, 197.000], ["M9", 293.660, 199.000],
  ["M9", 293.660, 201.000], ["M9", 293.660, 203.000], ["M9", 293.660, 205.000], ["M9", 293.660, 207.000],
  ["M9", 299.910, 193.000], ["M9", 299.910, 195.000], ["M9", 299.910, 197.000], ["M9", 299.910, 199.000],
  ["M9", 299.910, 201.000], ["M9", 299.910, 203.000], ["M9", 299.910, 205.000], ["M9", 299.910, 207.000],
  ["M9", 337.410, 193.000], ["M9", 337.410, 195.000], ["M9", 337.410, 197.000], ["M9", 337.410, 199.000],
  ["M9", 337.410, 201.000], ["M9", 337.410, 203.000], ["M9", 337.410, 205.000], ["M9", 337.410, 207.000],
  ["M9", 343.660, 193.000], ["M9", 343.660, 195.000], ["M9", 343.660, 197.000], ["M9", 343.660, 199.000],
  ["M9", 343.660, 201.000], ["M9", 343.660, 203.000], ["M9", 343.660, 205.000], ["M9", 343.660, 207.000],
  ["M9", 349.910, 193.000], ["M9", 349.910, 195.000], ["M9", 349.910, 197.000], ["M9", 349.910, 199.000],
  ["M9", 349.910, 201.000], ["M9", 349.910, 203.000], ["M9", 349.910, 205.000], ["M9", 349.910, 207.000],
  ["M9", 387.410, 193.000], ["M9", 387.410, 195.000], ["M9", 387.410, 197.000], ["M9", 387.410, 199.000],
  ["M9", 387.410, 201.000], ["M9", 387.410, 203.000], ["M9", 387.410, 205.000], ["M9", 387.410, 207.000],
  ["M9", 393.660, 193.000], ["M9", 393.660, 195.000], ["M9", 393.660, 197.000], ["M9", 393.660, 199.000],
  ["M9", 393.660, 201.000], ["M9", 393.660, 203.000], ["M9", 393.660, 205.000], ["M9", 393.660, 207.000],
  ["M9", 399.910, 193.000], ["M9", 399.910, 195.000], ["M9", 399.910, 197.000], ["M9", 399.910, 199.000],
  ["M9", 399.910, 201.000], ["M9", 399.910, 203.000], ["M9", 399.910, 205.000], ["M9", 399.910, 207.000],
]
# end of feed points

[[macro]]
name = "ilkn_lane"
lef = "build/ilkn_lane/views/ilkn_lane.lef"
gds = "build/ilkn_lane/6_final.gds"
lib = { slow = "build/ilkn_lane/views/ilkn_lane_slow.lib", typical = "build/ilkn_lane/views/ilkn_lane_typical.lib", fast = "build/ilkn_lane/views/ilkn_lane_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin at the floorplan and stitches chains 16 to 19 by location after a first placement; chains 0 to 15 run through the lanes"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), whose low bit is 0 (Interface specification, AXI4-Lite slave)"

[[allow]]
what = "unread_input"
names = [
  "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[12]",
  "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[18]", "s_axil_wdata[19]",
  "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]",
  "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]",
  "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]",
]
reason = "registers are 32 bits wide and word addressed, so address bits 1:0 are not decoded, and no register has a writable field in write data bits 12 to 15 and 18 to 31, which also leaves byte strobe 3 unused (Interface specification, register map)"

[[crossing]]
scheme = "other"
from = ["rst_n", "pass_rst_n"]
modes = ["shift"]
reason = "in scan mode each reset synchroniser passes its raw reset through, so the tester drives both resets directly"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop reset synchroniser on the core root; the divided reset registers and the sequencer registers that they load clear with the synchroniser, so every divided domain sees a single release"

[[crossing]]
scheme = "reset"
from = ["pass_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop reset synchroniser on the pass-through root, where it clears only the valid bit"
