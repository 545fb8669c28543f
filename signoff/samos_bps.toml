include = "signoff/samos_bps.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/samos_bps/results/asap7/samos_bps/base/1_2_yosys.v"
odb = "build/flow/samos_bps/results/asap7/samos_bps/base/6_final.odb"
gds = "build/flow/samos_bps/results/asap7/samos_bps/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/samos_bps_func.sdc", "constraints/samos_bps_func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/samos_bps_shift.sdc"]

# Power from the full-load workload. The supply is fed at the M9 bumps, nine
# points under each 16 um pad, three along each of its three M9 straps; the
# points are printed by flow/samos_bps/bumps.py.
[power]
workload = "test=workload"
# VDD: 55 bumps, 495 points
sources.VDD = [
  ["M9", 11.76, 14.385], ["M9", 11.76, 20.385], ["M9", 11.76, 26.385], ["M9", 14.76, 14.385],
  ["M9", 14.76, 20.385], ["M9", 14.76, 26.385], ["M9", 17.76, 14.385], ["M9", 17.76, 20.385],
  ["M9", 17.76, 26.385], ["M9", 11.76, 57.585], ["M9", 11.76, 63.585], ["M9", 11.76, 69.585],
  ["M9", 14.76, 57.585], ["M9", 14.76, 63.585], ["M9", 14.76, 69.585], ["M9", 17.76, 57.585],
  ["M9", 17.76, 63.585], ["M9", 17.76, 69.585], ["M9", 11.76, 100.785], ["M9", 11.76, 106.785],
  ["M9", 11.76, 112.785], ["M9", 14.76, 100.785], ["M9", 14.76, 106.785], ["M9", 14.76, 112.785],
  ["M9", 17.76, 100.785], ["M9", 17.76, 106.785], ["M9", 17.76, 112.785], ["M9", 11.76, 143.985],
  ["M9", 11.76, 149.985], ["M9", 11.76, 155.985], ["M9", 14.76, 143.985], ["M9", 14.76, 149.985],
  ["M9", 14.76, 155.985], ["M9", 17.76, 143.985], ["M9", 17.76, 149.985], ["M9", 17.76, 155.985],
  ["M9", 11.76, 187.185], ["M9", 11.76, 193.185], ["M9", 11.76, 199.185], ["M9", 14.76, 187.185],
  ["M9", 14.76, 193.185], ["M9", 14.76, 199.185], ["M9", 17.76, 187.185], ["M9", 17.76, 193.185],
  ["M9", 17.76, 199.185], ["M9", 11.76, 230.385], ["M9", 11.76, 236.385], ["M9", 11.76, 242.385],
  ["M9", 14.76, 230.385], ["M9", 14.76, 236.385], ["M9", 14.76, 242.385], ["M9", 17.76, 230.385],
  ["M9", 17.76, 236.385], ["M9", 17.76, 242.385], ["M9", 11.76, 273.585], ["M9", 11.76, 279.585],
  ["M9", 11.76, 285.585], ["M9", 14.76, 273.585], ["M9", 14.76, 279.585], ["M9", 14.76, 285.585],
  ["M9", 17.76, 273.585], ["M9", 17.76, 279.585], ["M9", 17.76, 285.585], ["M9", 54.96, 14.385],
  ["M9", 54.96, 20.385], ["M9", 54.96, 26.385], ["M9", 57.96, 14.385], ["M9", 57.96, 20.385],
  ["M9", 57.96, 26.385], ["M9", 60.96, 14.385], ["M9", 60.96, 20.385], ["M9", 60.96, 26.385],
  ["M9", 54.96, 57.585], ["M9", 54.96, 63.585], ["M9", 54.96, 69.585], ["M9", 57.96, 57.585],
  ["M9", 57.96, 63.585], ["M9", 57.96, 69.585], ["M9", 60.96, 57.585], ["M9", 60.96, 63.585],
  ["M9", 60.96, 69.585], ["M9", 54.96, 100.785], ["M9", 54.96, 106.785], ["M9", 54.96, 112.785],
  ["M9", 57.96, 100.785], ["M9", 57.96, 106.785], ["M9", 57.96, 112.785], ["M9", 60.96, 100.785],
  ["M9", 60.96, 106.785], ["M9", 60.96, 112.785], ["M9", 54.96, 143.985], ["M9", 54.96, 149.985],
  ["M9", 54.96, 155.985], ["M9", 57.96, 143.985], ["M9", 57.96, 149.985], ["M9", 57.96, 155.985],
  ["M9", 60.96, 143.985], ["M9", 60.96, 149.985], ["M9", 60.96, 155.985], ["M9", 54.96, 187.185],
  ["M9", 54.96, 193.185], ["M9", 54.96, 199.185], ["M9", 57.96, 187.185], ["M9", 57.96, 193.185],
  ["M9", 57.96, 199.185], ["M9", 60.96, 187.185], ["M9", 60.96, 193.185], ["M9", 60.96, 199.185],
  ["M9", 54.96, 230.385], ["M9", 54.96, 236.385], ["M9", 54.96, 242.385], ["M9", 57.96, 230.385],
  ["M9", 57.96, 236.385], ["M9", 57.96, 242.385], ["M9", 60.96, 230.385], ["M9", 60.96, 236.385],
  ["M9", 60.96, 242.385], ["M9", 54.96, 273.585], ["M9", 54.96, 279.585], ["M9", 54.96, 285.585],
  ["M9", 57.96, 273.585], ["M9", 57.96, 279.585], ["M9", 57.96, 285.585], ["M9", 60.96, 273.585],
  ["M9", 60.96, 279.585], ["M9", 60.96, 285.585], ["M9", 98.16, 14.385], ["M9", 98.16, 20.385],
  ["M9", 98.16, 26.385], ["M9", 101.16, 14.385], ["M9", 101.16, 20.385], ["M9", 101.16, 26.385],
  ["M9", 104.16, 14.385], ["M9", 104.16, 20.385], ["M9", 104.16, 26.385], ["M9", 98.16, 57.585],
  ["M9", 98.16, 63.585], ["M9", 98.16, 69.585], ["M9", 101.16, 57.585], ["M9", 101.16, 63.585],
  ["M9", 101.16, 69.585], ["M9", 104.16, 57.585], ["M9", 104.16, 63.585], ["M9", 104.16, 69.585],
  ["M9", 98.16, 100.785], ["M9", 98.16, 106.785], ["M9", 98.16, 112.785], ["M9", 101.16, 100.785],
  ["M9", 101.16, 106.785], ["M9", 101.16, 112.785], ["M9", 104.16, 100.785], ["M9", 104.16, 106.785],
  ["M9", 104.16, 112.785], ["M9", 98.16, 143.985], ["M9", 98.16, 149.985], ["M9", 98.16, 155.985],
  ["M9", 101.16, 143.985], ["M9", 101.16, 149.985], ["M9", 101.16, 155.985], ["M9", 104.16, 143.985],
  ["M9", 104.16, 149.985], ["M9", 104.16, 155.985], ["M9", 98.16, 187.185], ["M9", 98.16, 193.185],
  ["M9", 98.16, 199.185], ["M9", 101.16, 187.185], ["M9", 101.16, 193.185], ["M9", 101.16, 199.185],
  ["M9", 104.16, 187.185], ["M9", 104.16, 193.185], ["M9", 104.16, 199.185], ["M9", 98.16, 230.385],
  ["M9", 98.16, 236.385], ["M9", 98.16, 242.385], ["M9", 101.16, 230.385], ["M9", 101.16, 236.385],
  ["M9", 101.16, 242.385], ["M9", 104.16, 230.385], ["M9", 104.16, 236.385], ["M9", 104.16, 242.385],
  ["M9", 98.16, 273.585], ["M9", 98.16, 279.585], ["M9", 98.16, 285.585], ["M9", 101.16, 273.585],
  ["M9", 101.16, 279.585], ["M9", 101.16, 285.585], ["M9", 104.16, 273.585], ["M9", 104.16, 279.585],
  ["M9", 104.16, 285.585], ["M9", 141.36, 14.385], ["M9", 141.36, 20.385], ["M9", 141.36, 26.385],
  ["M9", 144.36, 14.385], ["M9", 144.36, 20.385], ["M9", 144.36, 26.385], ["M9", 147.36, 14.385],
  ["M9", 147.36, 20.385], ["M9", 147.36, 26.385], ["M9", 141.36, 57.585], ["M9", 141.36, 63.585],
  ["M9", 141.36, 69.585], ["M9", 144.36, 57.585], ["M9", 144.36, 63.585], ["M9", 144.36, 69.585],
  ["M9", 147.36, 57.585], ["M9", 147.36, 63.585], ["M9", 147.36, 69.585], ["M9", 141.36, 100.785],
  ["M9", 141.36, 106.785], ["M9", 141.36, 112.785], ["M9", 144.36, 100.785], ["M9", 144.36, 106.785],
  ["M9", 144.36, 112.785], ["M9", 147.36, 100.785], ["M9", 147.36, 106.785], ["M9", 147.36, 112.785],
  ["M9", 141.36, 143.985], ["M9", 141.36, 149.985], ["M9", 141.36, 155.985], ["M9", 144.36, 143.985],
  ["M9", 144.36, 149.985], ["M9", 144.36, 155.985], ["M9", 147.36, 143.985], ["M9", 147.36, 149.985],
  ["M9", 147.36, 155.985], ["M9", 141.36, 187.185], ["M9", 141.36, 193.185], ["M9", 141.36, 199.185],
  ["M9", 144.36, 187.185], ["M9", 144.36, 193.185], ["M9", 144.36, 199.185], ["M9", 147.36, 187.185],
  ["M9", 147.36, 193.185], ["M9", 147.36, 199.185], ["M9", 141.36, 230.385], ["M9", 141.36, 236.385],
  ["M9", 141.36, 242.385], ["M9", 144.36, 230.385], ["M9", 144.36, 236.385], ["M9", 144.36, 242.385],
  ["M9", 147.36, 230.385], ["M9", 147.36, 236.385], ["M9", 147.36, 242.385], ["M9", 141.36, 273.585],
  ["M9", 141.36, 279.585], ["M9", 141.36, 285.585], ["M9", 144.36, 273.585], ["M9", 144.36, 279.585],
  ["M9", 144.36, 285.585], ["M9", 147.36, 273.585], ["M9", 147.36, 279.585], ["M9", 147.36, 285.585],
  ["M9", 184.56, 14.385], ["M9", 184.56, 20.385], ["M9", 184.56, 26.385], ["M9", 187.56, 14.385],
  ["M9", 187.56, 20.385], ["M9", 187.56, 26.385], ["M9", 190.56, 14.385], ["M9", 190.56, 20.385],
  ["M9", 190.56, 26.385], ["M9", 184.56, 57.585], ["M9", 184.56, 63.585], ["M9", 184.56, 69.585],
  ["M9", 187.56, 57.585], ["M9", 187.56, 63.585], ["M9", 187.56, 69.585], ["M9", 190.56, 57.585],
  ["M9", 190.56, 63.585], ["M9", 190.56, 69.585], ["M9", 184.56, 100.785], ["M9", 184.56, 106.785],
  ["M9", 184.56, 112.785], ["M9", 187.56, 100.785], ["M9", 187.56, 106.785], ["M9", 187.56, 112.785],
  ["M9", 190.56, 100.785], ["M9", 190.56, 106.785], ["M9", 190.56, 112.785], ["M9", 184.56, 143.985],
  ["M9", 184.56, 149.985], ["M9", 184.56, 155.985], ["M9", 187.56, 143.985], ["M9", 187.56, 149.985],
  ["M9", 187.56, 155.985], ["M9", 190.56, 143.985], ["M9", 190.56, 149.985], ["M9", 190.56, 155.985],
  ["M9", 184.56, 187.185], ["M9", 184.56, 193.185], ["M9", 184.56, 199.185], ["M9", 187.56, 187.185],
  ["M9", 187.56, 193.185], ["M9", 187.56, 199.185], ["M9", 190.56, 187.185], ["M9", 190.56, 193.185],
  ["M9", 190.56, 199.185], ["M9", 184.56, 230.385], ["M9", 184.56, 236.385], ["M9", 184.56, 242.385],
  ["M9", 187.56, 230.385], ["M9", 187.56, 236.385], ["M9", 187.56, 242.385], ["M9", 190.56, 230.385],
  ["M9", 190.56, 236.385], ["M9", 190.56, 242.385], ["M9", 184.56, 273.585], ["M9", 184.56, 279.585],
  ["M9", 184.56, 285.585], ["M9", 187.56, 273.585], ["M9", 187.56, 279.585], ["M9", 187.56, 285.585],
  ["M9", 190.56, 273.585], ["M9", 190.56, 279.585], ["M9", 190.56, 285.585], ["M9", 227.76, 14.385],
  ["M9", 227.76, 20.385], ["M9", 227.76, 26.385], ["M9", 230.76, 14.385], ["M9", 230.76, 20.385],
  ["M9", 230.76, 26.385], ["M9", 233.76, 14.385], ["M9", 233.76, 20.385], ["M9", 233.76, 26.385],
  ["M9", 227.76, 57.585], ["M9", 227.76, 63.585], ["M9", 227.76, 69.585], ["M9", 230.76, 57.585],
  ["M9", 230.76, 63.585], ["M9", 230.76, 69.585], ["M9", 233.76, 57.585], ["M9", 233.76, 63.585],
  ["M9", 233.76, 69.585], ["M9", 227.76, 100.785], ["M9", 227.76, 106.785], ["M9", 227.76, 112.785],
  ["M9", 230.76, 100.785], ["M9", 230.76, 106.785], ["M9", 230.76, 112.785], ["M9", 233.76, 100.785],
  ["M9", 233.76, 106.785], ["M9", 233.76, 112.785], ["M9", 227.76, 143.985], ["M9", 227.76, 149.985],
  ["M9", 227.76, 155.985], ["M9", 230.76, 143.985], ["M9", 230.76, 149.985], ["M9", 230.76, 155.985],
  ["M9", 233.76, 143.985], ["M9", 233.76, 149.985], ["M9", 233.76, 155.985], ["M9", 227.76, 187.185],
  ["M9", 227.76, 193.185], ["M9", 227.76, 199.185], ["M9", 230.76, 187.185], ["M9", 230.76, 193.185],
  ["M9", 230.76, 199.185], ["M9", 233.76, 187.185], ["M9", 233.76, 193.185], ["M9", 233.76, 199.185],
  ["M9", 227.76, 230.385], ["M9", 227.76, 236.385], ["M9", 227.76, 242.385], ["M9", 230.76, 230.385],
  ["M9", 230.76, 236.385], ["M9", 230.76, 242.385], ["M9", 233.76, 230.385], ["M9", 233.76, 236.385],
  ["M9", 233.76, 242.385], ["M9", 227.76, 273.585], ["M9", 227.76, 279.585], ["M9", 227.76, 285.585],
  ["M9", 230.76, 273.585], ["M9", 230.76, 279.585], ["M9", 230.76, 285.585], ["M9", 233.76, 273.585],
  ["M9", 233.76, 279.585], ["M9", 233.76, 285.585], ["M9", 270.96, 14.385], ["M9", 270.96, 20.385],
  ["M9", 270.96, 26.385], ["M9", 273.96, 14.385], ["M9", 273.96, 20.385], ["M9", 273.96, 26.385],
  ["M9", 276.96, 14.385], ["M9", 276.96, 20.385], ["M9", 276.96, 26.385], ["M9", 270.96, 57.585],
  ["M9", 270.96, 63.585], ["M9", 270.96, 69.585], ["M9", 273.96, 57.585], ["M9", 273.96, 63.585],
  ["M9", 273.96, 69.585], ["M9", 276.96, 57.585], ["M9", 276.96, 63.585], ["M9", 276.96, 69.585],
  ["M9", 270.96, 100.785], ["M9", 270.96, 106.785], ["M9", 270.96, 112.785], ["M9", 273.96, 100.785],
  ["M9", 273.96, 106.785], ["M9", 273.96, 112.785], ["M9", 276.96, 100.785], ["M9", 276.96, 106.785],
  ["M9", 276.96, 112.785], ["M9", 270.96, 143.985], ["M9", 270.96, 149.985], ["M9", 270.96, 155.985],
  ["M9", 273.96, 143.985], ["M9", 273.96, 149.985], ["M9", 273.96, 155.985], ["M9", 276.96, 143.985],
  ["M9", 276.96, 149.985], ["M9", 276.96, 155.985], ["M9", 270.96, 187.185], ["M9", 270.96, 193.185],
  ["M9", 270.96, 199.185], ["M9", 273.96, 187.185], ["M9", 273.96, 193.185], ["M9", 273.96, 199.185],
  ["M9", 276.96, 187.185], ["M9", 276.96, 193.185], ["M9", 276.96, 199.185], ["M9", 270.96, 230.385],
  ["M9", 270.96, 236.385], ["M9", 270.96, 242.385], ["M9", 273.96, 230.385], ["M9", 273.96, 236.385],
  ["M9", 273.96, 242.385], ["M9", 276.96, 230.385], ["M9", 276.96, 236.385], ["M9", 276.96, 242.385],
  ["M9", 270.96, 273.585], ["M9", 270.96, 279.585], ["M9", 270.96, 285.585], ["M9", 273.96, 273.585],
  ["M9", 273.96, 279.585], ["M9", 273.96, 285.585], ["M9", 276.96, 273.585], ["M9", 276.96, 279.585],
  ["M9", 276.96, 285.585], ["M9", 314.16, 57.585], ["M9", 314.16, 63.585], ["M9", 314.16, 69.585],
  ["M9", 317.16, 57.585], ["M9", 317.16, 63.585], ["M9", 317.16, 69.585], ["M9", 320.16, 57.585],
  ["M9", 320.16, 63.585], ["M9", 320.16, 69.585], ["M9", 314.16, 100.785], ["M9", 314.16, 106.785],
  ["M9", 314.16, 112.785], ["M9", 317.16, 100.785], ["M9", 317.16, 106.785], ["M9", 317.16, 112.785],
  ["M9", 320.16, 100.785], ["M9", 320.16, 106.785], ["M9", 320.16, 112.785], ["M9", 314.16, 143.985],
  ["M9", 314.16, 149.985], ["M9", 314.16, 155.985], ["M9", 317.16, 143.985], ["M9", 317.16, 149.985],
  ["M9", 317.16, 155.985], ["M9", 320.16, 143.985], ["M9", 320.16, 149.985], ["M9", 320.16, 155.985],
  ["M9", 314.16, 187.185], ["M9", 314.16, 193.185], ["M9", 314.16, 199.185], ["M9", 317.16, 187.185],
  ["M9", 317.16, 193.185], ["M9", 317.16, 199.185], ["M9", 320.16, 187.185], ["M9", 320.16, 193.185],
  ["M9", 320.16, 199.185], ["M9", 314.16, 230.385], ["M9", 314.16, 236.385], ["M9", 314.16, 242.385],
  ["M9", 317.16, 230.385], ["M9", 317.16, 236.385], ["M9", 317.16, 242.385], ["M9", 320.16, 230.385],
  ["M9", 320.16, 236.385], ["M9", 320.16, 242.385], ["M9", 314.16, 273.585], ["M9", 314.16, 279.585],
  ["M9", 314.16, 285.585], ["M9", 317.16, 273.585], ["M9", 317.16, 279.585], ["M9", 317.16, 285.585],
  ["M9", 320.16, 273.585], ["M9", 320.16, 279.585], ["M9", 320.16, 285.585],
]
# VSS: 41 bumps, 369 points
sources.VSS = [
  ["M9", 29.76, 35.985], ["M9", 29.76, 41.985], ["M9", 29.76, 47.985], ["M9", 26.76, 35.985],
  ["M9", 26.76, 41.985], ["M9", 26.76, 47.985], ["M9", 23.76, 35.985], ["M9", 23.76, 41.985],
  ["M9", 23.76, 47.985], ["M9", 29.76, 79.185], ["M9", 29.76, 85.185], ["M9", 29.76, 91.185],
  ["M9", 26.76, 79.185], ["M9", 26.76, 85.185], ["M9", 26.76, 91.185], ["M9", 23.76, 79.185],
  ["M9", 23.76, 85.185], ["M9", 23.76, 91.185], ["M9", 29.76, 122.385], ["M9", 29.76, 128.385],
  ["M9", 29.76, 134.385], ["M9", 26.76, 122.385], ["M9", 26.76, 128.385], ["M9", 26.76, 134.385],
  ["M9", 23.76, 122.385], ["M9", 23.76, 128.385], ["M9", 23.76, 134.385], ["M9", 29.76, 165.585],
  ["M9", 29.76, 171.585], ["M9", 29.76, 177.585], ["M9", 26.76, 165.585], ["M9", 26.76, 171.585],
  ["M9", 26.76, 177.585], ["M9", 23.76, 165.585], ["M9", 23.76, 171.585], ["M9", 23.76, 177.585],
  ["M9", 29.76, 208.785], ["M9", 29.76, 214.785], ["M9", 29.76, 220.785], ["M9", 26.76, 208.785],
  ["M9", 26.76, 214.785], ["M9", 26.76, 220.785], ["M9", 23.76, 208.785], ["M9", 23.76, 214.785],
  ["M9", 23.76, 220.785], ["M9", 29.76, 251.985], ["M9", 29.76, 257.985], ["M9", 29.76, 263.985],
  ["M9", 26.76, 251.985], ["M9", 26.76, 257.985], ["M9", 26.76, 263.985], ["M9", 23.76, 251.985],
  ["M9", 23.76, 257.985], ["M9", 23.76, 263.985], ["M9", 72.96, 35.985], ["M9", 72.96, 41.985],
  ["M9", 72.96, 47.985], ["M9", 69.96, 35.985], ["M9", 69.96, 41.985], ["M9", 69.96, 47.985],
  ["M9", 66.96, 35.985], ["M9", 66.96, 41.985], ["M9", 66.96, 47.985], ["M9", 72.96, 79.185],
  ["M9", 72.96, 85.185], ["M9", 72.96, 91.185], ["M9", 69.96, 79.185], ["M9", 69.96, 85.185],
  ["M9", 69.96, 91.185], ["M9", 66.96, 79.185], ["M9", 66.96, 85.185], ["M9", 66.96, 91.185],
  ["M9", 72.96, 122.385], ["M9", 72.96, 128.385], ["M9", 72.96, 134.385], ["M9", 69.96, 122.385],
  ["M9", 69.96, 128.385], ["M9", 69.96, 134.385], ["M9", 66.96, 122.385], ["M9", 66.96, 128.385],
  ["M9", 66.96, 134.385], ["M9", 72.96, 165.585], ["M9", 72.96, 171.585], ["M9", 72.96, 177.585],
  ["M9", 69.96, 165.585], ["M9", 69.96, 171.585], ["M9", 69.96, 177.585], ["M9", 66.96, 165.585],
  ["M9", 66.96, 171.585], ["M9", 66.96, 177.585], ["M9", 72.96, 208.785], ["M9", 72.96, 214.785],
  ["M9", 72.96, 220.785], ["M9", 69.96, 208.785], ["M9", 69.96, 214.785], ["M9", 69.96, 220.785],
  ["M9", 66.96, 208.785], ["M9", 66.96, 214.785], ["M9", 66.96, 220.785], ["M9", 72.96, 251.985],
  ["M9", 72.96, 257.985], ["M9", 72.96, 263.985], ["M9", 69.96, 251.985], ["M9", 69.96, 257.985],
  ["M9", 69.96, 263.985], ["M9", 66.96, 251.985], ["M9", 66.96, 257.985], ["M9", 66.96, 263.985],
  ["M9", 116.16, 35.985], ["M9", 116.16, 41.985], ["M9", 116.16, 47.985], ["M9", 113.16, 35.985],
  ["M9", 113.16, 41.985], ["M9", 113.16, 47.985], ["M9", 110.16, 35.985], ["M9", 110.16, 41.985],
  ["M9", 110.16, 47.985], ["M9", 116.16, 79.185], ["M9", 116.16, 85.185], ["M9", 116.16, 91.185],
  ["M9", 113.16, 79.185], ["M9", 113.16, 85.185], ["M9", 113.16, 91.185], ["M9", 110.16, 79.185],
  ["M9", 110.16, 85.185], ["M9", 110.16, 91.185], ["M9", 116.16, 122.385], ["M9", 116.16, 128.385],
  ["M9", 116.16, 134.385], ["M9", 113.16, 122.385], ["M9", 113.16, 128.385], ["M9", 113.16, 134.385],
  ["M9", 110.16, 122.385], ["M9", 110.16, 128.385], ["M9", 110.16, 134.385], ["M9", 116.16, 165.585],
  ["M9", 116.16, 171.585], ["M9", 116.16, 177.585], ["M9", 113.16, 165.585], ["M9", 113.16, 171.585],
  ["M9", 113.16, 177.585], ["M9", 110.16, 165.585], ["M9", 110.16, 171.585], ["M9", 110.16, 177.585],
  ["M9", 116.16, 208.785], ["M9", 116.16, 214.785], ["M9", 116.16, 220.785], ["M9", 113.16, 208.785],
  ["M9", 113.16, 214.785], ["M9", 113.16, 220.785], ["M9", 110.16, 208.785], ["M9", 110.16, 214.785],
  ["M9", 110.16, 220.785], ["M9", 116.16, 251.985], ["M9", 116.16, 257.985], ["M9", 116.16, 263.985],
  ["M9", 113.16, 251.985], ["M9", 113.16, 257.985], ["M9", 113.16, 263.985], ["M9", 110.16, 251.985],
  ["M9", 110.16, 257.985], ["M9", 110.16, 263.985], ["M9", 159.36, 35.985], ["M9", 159.36, 41.985],
  ["M9", 159.36, 47.985], ["M9", 156.36, 35.985], ["M9", 156.36, 41.985], ["M9", 156.36, 47.985],
  ["M9", 153.36, 35.985], ["M9", 153.36, 41.985], ["M9", 153.36, 47.985], ["M9", 159.36, 79.185],
  ["M9", 159.36, 85.185], ["M9", 159.36, 91.185], ["M9", 156.36, 79.185], ["M9", 156.36, 85.185],
  ["M9", 156.36, 91.185], ["M9", 153.36, 79.185], ["M9", 153.36, 85.185], ["M9", 153.36, 91.185],
  ["M9", 159.36, 122.385], ["M9", 159.36, 128.385], ["M9", 159.36, 134.385], ["M9", 156.36, 122.385],
  ["M9", 156.36, 128.385], ["M9", 156.36, 134.385], ["M9", 153.36, 122.385], ["M9", 153.36, 128.385],
  ["M9", 153.36, 134.385], ["M9", 159.36, 165.585], ["M9", 159.36, 171.585], ["M9", 159.36, 177.585],
  ["M9", 156.36, 165.585], ["M9", 156.36, 171.585], ["M9", 156.36, 177.585], ["M9", 153.36, 165.585],
  ["M9", 153.36, 171.585], ["M9", 153.36, 177.585], ["M9", 159.36, 208.785], ["M9", 159.36, 214.785],
  ["M9", 159.36, 220.785], ["M9", 156.36, 208.785], ["M9", 156.36, 214.785], ["M9", 156.36, 220.785],
  ["M9", 153.36, 208.785], ["M9", 153.36, 214.785], ["M9", 153.36, 220.785], ["M9", 159.36, 251.985],
  ["M9", 159.36, 257.985], ["M9", 159.36, 263.985], ["M9", 156.36, 251.985], ["M9", 156.36, 257.985],
  ["M9", 156.36, 263.985], ["M9", 153.36, 251.985], ["M9", 153.36, 257.985], ["M9", 153.36, 263.985],
  ["M9", 202.56, 35.985], ["M9", 202.56, 41.985], ["M9", 202.56, 47.985], ["M9", 199.56, 35.985],
  ["M9", 199.56, 41.985], ["M9", 199.56, 47.985], ["M9", 196.56, 35.985], ["M9", 196.56, 41.985],
  ["M9", 196.56, 47.985], ["M9", 202.56, 79.185], ["M9", 202.56, 85.185], ["M9", 202.56, 91.185],
  ["M9", 199.56, 79.185], ["M9", 199.56, 85.185], ["M9", 199.56, 91.185], ["M9", 196.56, 79.185],
  ["M9", 196.56, 85.185], ["M9", 196.56, 91.185], ["M9", 202.56, 122.385], ["M9", 202.56, 128.385],
  ["M9", 202.56, 134.385], ["M9", 199.56, 122.385], ["M9", 199.56, 128.385], ["M9", 199.56, 134.385],
  ["M9", 196.56, 122.385], ["M9", 196.56, 128.385], ["M9", 196.56, 134.385], ["M9", 202.56, 165.585],
  ["M9", 202.56, 171.585], ["M9", 202.56, 177.585], ["M9", 199.56, 165.585], ["M9", 199.56, 171.585],
  ["M9", 199.56, 177.585], ["M9", 196.56, 165.585], ["M9", 196.56, 171.585], ["M9", 196.56, 177.585],
  ["M9", 202.56, 208.785], ["M9", 202.56, 214.785], ["M9", 202.56, 220.785], ["M9", 199.56, 208.785],
  ["M9", 199.56, 214.785], ["M9", 199.56, 220.785], ["M9", 196.56, 208.785], ["M9", 196.56, 214.785],
  ["M9", 196.56, 220.785], ["M9", 202.56, 251.985], ["M9", 202.56, 257.985], ["M9", 202.56, 263.985],
  ["M9", 199.56, 251.985], ["M9", 199.56, 257.985], ["M9", 199.56, 263.985], ["M9", 196.56, 251.985],
  ["M9", 196.56, 257.985], ["M9", 196.56, 263.985], ["M9", 245.76, 35.985], ["M9", 245.76, 41.985],
  ["M9", 245.76, 47.985], ["M9", 242.76, 35.985], ["M9", 242.76, 41.985], ["M9", 242.76, 47.985],
  ["M9", 239.76, 35.985], ["M9", 239.76, 41.985], ["M9", 239.76, 47.985], ["M9", 245.76, 79.185],
  ["M9", 245.76, 85.185], ["M9", 245.76, 91.185], ["M9", 242.76, 79.185], ["M9", 242.76, 85.185],
  ["M9", 242.76, 91.185], ["M9", 239.76, 79.185], ["M9", 239.76, 85.185], ["M9", 239.76, 91.185],
  ["M9", 245.76, 122.385], ["M9", 245.76, 128.385], ["M9", 245.76, 134.385], ["M9", 242.76, 122.385],
  ["M9", 242.76, 128.385], ["M9", 242.76, 134.385], ["M9", 239.76, 122.385], ["M9", 239.76, 128.385],
  ["M9", 239.76, 134.385], ["M9", 245.76, 165.585], ["M9", 245.76, 171.585], ["M9", 245.76, 177.585],
  ["M9", 242.76, 165.585], ["M9", 242.76, 171.585], ["M9", 242.76, 177.585], ["M9", 239.76, 165.585],
  ["M9", 239.76, 171.585], ["M9", 239.76, 177.585], ["M9", 245.76, 208.785], ["M9", 245.76, 214.785],
  ["M9", 245.76, 220.785], ["M9", 242.76, 208.785], ["M9", 242.76, 214.785], ["M9", 242.76, 220.785],
  ["M9", 239.76, 208.785], ["M9", 239.76, 214.785], ["M9", 239.76, 220.785], ["M9", 245.76, 251.985],
  ["M9", 245.76, 257.985], ["M9", 245.76, 263.985], ["M9", 242.76, 251.985], ["M9", 242.76, 257.985],
  ["M9", 242.76, 263.985], ["M9", 239.76, 251.985], ["M9", 239.76, 257.985], ["M9", 239.76, 263.985],
  ["M9", 288.96, 79.185], ["M9", 288.96, 85.185], ["M9", 288.96, 91.185], ["M9", 285.96, 79.185],
  ["M9", 285.96, 85.185], ["M9", 285.96, 91.185], ["M9", 282.96, 79.185], ["M9", 282.96, 85.185],
  ["M9", 282.96, 91.185], ["M9", 288.96, 122.385], ["M9", 288.96, 128.385], ["M9", 288.96, 134.385],
  ["M9", 285.96, 122.385], ["M9", 285.96, 128.385], ["M9", 285.96, 134.385], ["M9", 282.96, 122.385],
  ["M9", 282.96, 128.385], ["M9", 282.96, 134.385], ["M9", 288.96, 165.585], ["M9", 288.96, 171.585],
  ["M9", 288.96, 177.585], ["M9", 285.96, 165.585], ["M9", 285.96, 171.585], ["M9", 285.96, 177.585],
  ["M9", 282.96, 165.585], ["M9", 282.96, 171.585], ["M9", 282.96, 177.585], ["M9", 288.96, 208.785],
  ["M9", 288.96, 214.785], ["M9", 288.96, 220.785], ["M9", 285.96, 208.785], ["M9", 285.96, 214.785],
  ["M9", 285.96, 220.785], ["M9", 282.96, 208.785], ["M9", 282.96, 214.785], ["M9", 282.96, 220.785],
  ["M9", 288.96, 251.985], ["M9", 288.96, 257.985], ["M9", 288.96, 263.985], ["M9", 285.96, 251.985],
  ["M9", 285.96, 257.985], ["M9", 285.96, 263.985], ["M9", 282.96, 251.985], ["M9", 282.96, 257.985],
  ["M9", 282.96, 263.985],
]

# register port and resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.release_n", "u_reset_cfg.release_n"]
reason = "rst_n is released through a two-stage reset synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset.release_n", "u_cfg_reset_clk.release_n"]
reason = "rst_cfg_n is released through a two-stage reset synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_toggle"]
gated_by = ["u_cfg_port.waiting_for_cfg"]
reason = "request toggle of the register port, clk_cfg to clk; the clk side holds it clear until it has seen the clk_cfg side in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.ack_toggle"]
reason = "acknowledge toggle of the register port, clk to clk_cfg"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.cfg_in_reset"]
reason = "the clk side of the port waits until it has seen the clk_cfg side in reset"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_we", "u_cfg_port.held_addr", "u_cfg_port.held_wdata"]
reason = "held in clk_cfg from the request until its acknowledge, and taken in clk after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.read_data_hold"]
reason = "read data held in clk until the next request, and taken in clk_cfg after the synchronized acknowledge toggle"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[31]"]
reason = "bit 31 of the symbol word is reserved and ignored"

[[macro]]
name = "bps_tile"
lef = "build/flow/bps_tile/views/bps_tile.lef"
gds = "build/flow/bps_tile/views/bps_tile.gds"
lib = { slow = "build/flow/bps_tile/views/bps_tile_slow.lib", typical = "build/flow/bps_tile/views/bps_tile_typical.lib", fast = "build/flow/bps_tile/views/bps_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_cfg_in", "scan_cfg_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, and the RTL leaves the chains open"

# scan inputs carry no function in func, but still reach the scan flops
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.36]
