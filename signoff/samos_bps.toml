include = "signoff/samos_bps.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/samos_bps/results/asap7/samos_bps/base/1_2_yosys.v"
odb = "build/flow/samos_bps/results/asap7/samos_bps/base/6_final.odb"
gds = "build/flow/samos_bps/results/asap7/samos_bps/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/samos_bps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/samos_bps_shift.sdc"]

# Power from the full-load workload. The supply is fed at the M9 bumps, nine
# points on the widened strap under each 16 um pad; the points are printed by
# flow/samos_bps/bumps.py.
[power]
workload = "test=workload"
# VDD: 55 bumps, 495 points
sources.VDD = [
  ["M9", 10.76, 14.385], ["M9", 10.76, 20.385], ["M9", 10.76, 26.385], ["M9", 12.96, 14.385],
  ["M9", 12.96, 20.385], ["M9", 12.96, 26.385], ["M9", 15.16, 14.385], ["M9", 15.16, 20.385],
  ["M9", 15.16, 26.385], ["M9", 10.76, 57.585], ["M9", 10.76, 63.585], ["M9", 10.76, 69.585],
  ["M9", 12.96, 57.585], ["M9", 12.96, 63.585], ["M9", 12.96, 69.585], ["M9", 15.16, 57.585],
  ["M9", 15.16, 63.585], ["M9", 15.16, 69.585], ["M9", 10.76, 100.785], ["M9", 10.76, 106.785],
  ["M9", 10.76, 112.785], ["M9", 12.96, 100.785], ["M9", 12.96, 106.785], ["M9", 12.96, 112.785],
  ["M9", 15.16, 100.785], ["M9", 15.16, 106.785], ["M9", 15.16, 112.785], ["M9", 10.76, 143.985],
  ["M9", 10.76, 149.985], ["M9", 10.76, 155.985], ["M9", 12.96, 143.985], ["M9", 12.96, 149.985],
  ["M9", 12.96, 155.985], ["M9", 15.16, 143.985], ["M9", 15.16, 149.985], ["M9", 15.16, 155.985],
  ["M9", 10.76, 187.185], ["M9", 10.76, 193.185], ["M9", 10.76, 199.185], ["M9", 12.96, 187.185],
  ["M9", 12.96, 193.185], ["M9", 12.96, 199.185], ["M9", 15.16, 187.185], ["M9", 15.16, 193.185],
  ["M9", 15.16, 199.185], ["M9", 10.76, 230.385], ["M9", 10.76, 236.385], ["M9", 10.76, 242.385],
  ["M9", 12.96, 230.385], ["M9", 12.96, 236.385], ["M9", 12.96, 242.385], ["M9", 15.16, 230.385],
  ["M9", 15.16, 236.385], ["M9", 15.16, 242.385], ["M9", 10.76, 273.585], ["M9", 10.76, 279.585],
  ["M9", 10.76, 285.585], ["M9", 12.96, 273.585], ["M9", 12.96, 279.585], ["M9", 12.96, 285.585],
  ["M9", 15.16, 273.585], ["M9", 15.16, 279.585], ["M9", 15.16, 285.585], ["M9", 53.96, 14.385],
  ["M9", 53.96, 20.385], ["M9", 53.96, 26.385], ["M9", 56.16, 14.385], ["M9", 56.16, 20.385],
  ["M9", 56.16, 26.385], ["M9", 58.36, 14.385], ["M9", 58.36, 20.385], ["M9", 58.36, 26.385],
  ["M9", 53.96, 57.585], ["M9", 53.96, 63.585], ["M9", 53.96, 69.585], ["M9", 56.16, 57.585],
  ["M9", 56.16, 63.585], ["M9", 56.16, 69.585], ["M9", 58.36, 57.585], ["M9", 58.36, 63.585],
  ["M9", 58.36, 69.585], ["M9", 53.96, 100.785], ["M9", 53.96, 106.785], ["M9", 53.96, 112.785],
  ["M9", 56.16, 100.785], ["M9", 56.16, 106.785], ["M9", 56.16, 112.785], ["M9", 58.36, 100.785],
  ["M9", 58.36, 106.785], ["M9", 58.36, 112.785], ["M9", 53.96, 143.985], ["M9", 53.96, 149.985],
  ["M9", 53.96, 155.985], ["M9", 56.16, 143.985], ["M9", 56.16, 149.985], ["M9", 56.16, 155.985],
  ["M9", 58.36, 143.985], ["M9", 58.36, 149.985], ["M9", 58.36, 155.985], ["M9", 53.96, 187.185],
  ["M9", 53.96, 193.185], ["M9", 53.96, 199.185], ["M9", 56.16, 187.185], ["M9", 56.16, 193.185],
  ["M9", 56.16, 199.185], ["M9", 58.36, 187.185], ["M9", 58.36, 193.185], ["M9", 58.36, 199.185],
  ["M9", 53.96, 230.385], ["M9", 53.96, 236.385], ["M9", 53.96, 242.385], ["M9", 56.16, 230.385],
  ["M9", 56.16, 236.385], ["M9", 56.16, 242.385], ["M9", 58.36, 230.385], ["M9", 58.36, 236.385],
  ["M9", 58.36, 242.385], ["M9", 53.96, 273.585], ["M9", 53.96, 279.585], ["M9", 53.96, 285.585],
  ["M9", 56.16, 273.585], ["M9", 56.16, 279.585], ["M9", 56.16, 285.585], ["M9", 58.36, 273.585],
  ["M9", 58.36, 279.585], ["M9", 58.36, 285.585], ["M9", 97.16, 14.385], ["M9", 97.16, 20.385],
  ["M9", 97.16, 26.385], ["M9", 99.36, 14.385], ["M9", 99.36, 20.385], ["M9", 99.36, 26.385],
  ["M9", 101.56, 14.385], ["M9", 101.56, 20.385], ["M9", 101.56, 26.385], ["M9", 97.16, 57.585],
  ["M9", 97.16, 63.585], ["M9", 97.16, 69.585], ["M9", 99.36, 57.585], ["M9", 99.36, 63.585],
  ["M9", 99.36, 69.585], ["M9", 101.56, 57.585], ["M9", 101.56, 63.585], ["M9", 101.56, 69.585],
  ["M9", 97.16, 100.785], ["M9", 97.16, 106.785], ["M9", 97.16, 112.785], ["M9", 99.36, 100.785],
  ["M9", 99.36, 106.785], ["M9", 99.36, 112.785], ["M9", 101.56, 100.785], ["M9", 101.56, 106.785],
  ["M9", 101.56, 112.785], ["M9", 97.16, 143.985], ["M9", 97.16, 149.985], ["M9", 97.16, 155.985],
  ["M9", 99.36, 143.985], ["M9", 99.36, 149.985], ["M9", 99.36, 155.985], ["M9", 101.56, 143.985],
  ["M9", 101.56, 149.985], ["M9", 101.56, 155.985], ["M9", 97.16, 187.185], ["M9", 97.16, 193.185],
  ["M9", 97.16, 199.185], ["M9", 99.36, 187.185], ["M9", 99.36, 193.185], ["M9", 99.36, 199.185],
  ["M9", 101.56, 187.185], ["M9", 101.56, 193.185], ["M9", 101.56, 199.185], ["M9", 97.16, 230.385],
  ["M9", 97.16, 236.385], ["M9", 97.16, 242.385], ["M9", 99.36, 230.385], ["M9", 99.36, 236.385],
  ["M9", 99.36, 242.385], ["M9", 101.56, 230.385], ["M9", 101.56, 236.385], ["M9", 101.56, 242.385],
  ["M9", 97.16, 273.585], ["M9", 97.16, 279.585], ["M9", 97.16, 285.585], ["M9", 99.36, 273.585],
  ["M9", 99.36, 279.585], ["M9", 99.36, 285.585], ["M9", 101.56, 273.585], ["M9", 101.56, 279.585],
  ["M9", 101.56, 285.585], ["M9", 140.36, 14.385], ["M9", 140.36, 20.385], ["M9", 140.36, 26.385],
  ["M9", 142.56, 14.385], ["M9", 142.56, 20.385], ["M9", 142.56, 26.385], ["M9", 144.76, 14.385],
  ["M9", 144.76, 20.385], ["M9", 144.76, 26.385], ["M9", 140.36, 57.585], ["M9", 140.36, 63.585],
  ["M9", 140.36, 69.585], ["M9", 142.56, 57.585], ["M9", 142.56, 63.585], ["M9", 142.56, 69.585],
  ["M9", 144.76, 57.585], ["M9", 144.76, 63.585], ["M9", 144.76, 69.585], ["M9", 140.36, 100.785],
  ["M9", 140.36, 106.785], ["M9", 140.36, 112.785], ["M9", 142.56, 100.785], ["M9", 142.56, 106.785],
  ["M9", 142.56, 112.785], ["M9", 144.76, 100.785], ["M9", 144.76, 106.785], ["M9", 144.76, 112.785],
  ["M9", 140.36, 143.985], ["M9", 140.36, 149.985], ["M9", 140.36, 155.985], ["M9", 142.56, 143.985],
  ["M9", 142.56, 149.985], ["M9", 142.56, 155.985], ["M9", 144.76, 143.985], ["M9", 144.76, 149.985],
  ["M9", 144.76, 155.985], ["M9", 140.36, 187.185], ["M9", 140.36, 193.185], ["M9", 140.36, 199.185],
  ["M9", 142.56, 187.185], ["M9", 142.56, 193.185], ["M9", 142.56, 199.185], ["M9", 144.76, 187.185],
  ["M9", 144.76, 193.185], ["M9", 144.76, 199.185], ["M9", 140.36, 230.385], ["M9", 140.36, 236.385],
  ["M9", 140.36, 242.385], ["M9", 142.56, 230.385], ["M9", 142.56, 236.385], ["M9", 142.56, 242.385],
  ["M9", 144.76, 230.385], ["M9", 144.76, 236.385], ["M9", 144.76, 242.385], ["M9", 140.36, 273.585],
  ["M9", 140.36, 279.585], ["M9", 140.36, 285.585], ["M9", 142.56, 273.585], ["M9", 142.56, 279.585],
  ["M9", 142.56, 285.585], ["M9", 144.76, 273.585], ["M9", 144.76, 279.585], ["M9", 144.76, 285.585],
  ["M9", 183.56, 14.385], ["M9", 183.56, 20.385], ["M9", 183.56, 26.385], ["M9", 185.76, 14.385],
  ["M9", 185.76, 20.385], ["M9", 185.76, 26.385], ["M9", 187.96, 14.385], ["M9", 187.96, 20.385],
  ["M9", 187.96, 26.385], ["M9", 183.56, 57.585], ["M9", 183.56, 63.585], ["M9", 183.56, 69.585],
  ["M9", 185.76, 57.585], ["M9", 185.76, 63.585], ["M9", 185.76, 69.585], ["M9", 187.96, 57.585],
  ["M9", 187.96, 63.585], ["M9", 187.96, 69.585], ["M9", 183.56, 100.785], ["M9", 183.56, 106.785],
  ["M9", 183.56, 112.785], ["M9", 185.76, 100.785], ["M9", 185.76, 106.785], ["M9", 185.76, 112.785],
  ["M9", 187.96, 100.785], ["M9", 187.96, 106.785], ["M9", 187.96, 112.785], ["M9", 183.56, 143.985],
  ["M9", 183.56, 149.985], ["M9", 183.56, 155.985], ["M9", 185.76, 143.985], ["M9", 185.76, 149.985],
  ["M9", 185.76, 155.985], ["M9", 187.96, 143.985], ["M9", 187.96, 149.985], ["M9", 187.96, 155.985],
  ["M9", 183.56, 187.185], ["M9", 183.56, 193.185], ["M9", 183.56, 199.185], ["M9", 185.76, 187.185],
  ["M9", 185.76, 193.185], ["M9", 185.76, 199.185], ["M9", 187.96, 187.185], ["M9", 187.96, 193.185],
  ["M9", 187.96, 199.185], ["M9", 183.56, 230.385], ["M9", 183.56, 236.385], ["M9", 183.56, 242.385],
  ["M9", 185.76, 230.385], ["M9", 185.76, 236.385], ["M9", 185.76, 242.385], ["M9", 187.96, 230.385],
  ["M9", 187.96, 236.385], ["M9", 187.96, 242.385], ["M9", 183.56, 273.585], ["M9", 183.56, 279.585],
  ["M9", 183.56, 285.585], ["M9", 185.76, 273.585], ["M9", 185.76, 279.585], ["M9", 185.76, 285.585],
  ["M9", 187.96, 273.585], ["M9", 187.96, 279.585], ["M9", 187.96, 285.585], ["M9", 226.76, 14.385],
  ["M9", 226.76, 20.385], ["M9", 226.76, 26.385], ["M9", 228.96, 14.385], ["M9", 228.96, 20.385],
  ["M9", 228.96, 26.385], ["M9", 231.16, 14.385], ["M9", 231.16, 20.385], ["M9", 231.16, 26.385],
  ["M9", 226.76, 57.585], ["M9", 226.76, 63.585], ["M9", 226.76, 69.585], ["M9", 228.96, 57.585],
  ["M9", 228.96, 63.585], ["M9", 228.96, 69.585], ["M9", 231.16, 57.585], ["M9", 231.16, 63.585],
  ["M9", 231.16, 69.585], ["M9", 226.76, 100.785], ["M9", 226.76, 106.785], ["M9", 226.76, 112.785],
  ["M9", 228.96, 100.785], ["M9", 228.96, 106.785], ["M9", 228.96, 112.785], ["M9", 231.16, 100.785],
  ["M9", 231.16, 106.785], ["M9", 231.16, 112.785], ["M9", 226.76, 143.985], ["M9", 226.76, 149.985],
  ["M9", 226.76, 155.985], ["M9", 228.96, 143.985], ["M9", 228.96, 149.985], ["M9", 228.96, 155.985],
  ["M9", 231.16, 143.985], ["M9", 231.16, 149.985], ["M9", 231.16, 155.985], ["M9", 226.76, 187.185],
  ["M9", 226.76, 193.185], ["M9", 226.76, 199.185], ["M9", 228.96, 187.185], ["M9", 228.96, 193.185],
  ["M9", 228.96, 199.185], ["M9", 231.16, 187.185], ["M9", 231.16, 193.185], ["M9", 231.16, 199.185],
  ["M9", 226.76, 230.385], ["M9", 226.76, 236.385], ["M9", 226.76, 242.385], ["M9", 228.96, 230.385],
  ["M9", 228.96, 236.385], ["M9", 228.96, 242.385], ["M9", 231.16, 230.385], ["M9", 231.16, 236.385],
  ["M9", 231.16, 242.385], ["M9", 226.76, 273.585], ["M9", 226.76, 279.585], ["M9", 226.76, 285.585],
  ["M9", 228.96, 273.585], ["M9", 228.96, 279.585], ["M9", 228.96, 285.585], ["M9", 231.16, 273.585],
  ["M9", 231.16, 279.585], ["M9", 231.16, 285.585], ["M9", 269.96, 14.385], ["M9", 269.96, 20.385],
  ["M9", 269.96, 26.385], ["M9", 272.16, 14.385], ["M9", 272.16, 20.385], ["M9", 272.16, 26.385],
  ["M9", 274.36, 14.385], ["M9", 274.36, 20.385], ["M9", 274.36, 26.385], ["M9", 269.96, 57.585],
  ["M9", 269.96, 63.585], ["M9", 269.96, 69.585], ["M9", 272.16, 57.585], ["M9", 272.16, 63.585],
  ["M9", 272.16, 69.585], ["M9", 274.36, 57.585], ["M9", 274.36, 63.585], ["M9", 274.36, 69.585],
  ["M9", 269.96, 100.785], ["M9", 269.96, 106.785], ["M9", 269.96, 112.785], ["M9", 272.16, 100.785],
  ["M9", 272.16, 106.785], ["M9", 272.16, 112.785], ["M9", 274.36, 100.785], ["M9", 274.36, 106.785],
  ["M9", 274.36, 112.785], ["M9", 269.96, 143.985], ["M9", 269.96, 149.985], ["M9", 269.96, 155.985],
  ["M9", 272.16, 143.985], ["M9", 272.16, 149.985], ["M9", 272.16, 155.985], ["M9", 274.36, 143.985],
  ["M9", 274.36, 149.985], ["M9", 274.36, 155.985], ["M9", 269.96, 187.185], ["M9", 269.96, 193.185],
  ["M9", 269.96, 199.185], ["M9", 272.16, 187.185], ["M9", 272.16, 193.185], ["M9", 272.16, 199.185],
  ["M9", 274.36, 187.185], ["M9", 274.36, 193.185], ["M9", 274.36, 199.185], ["M9", 269.96, 230.385],
  ["M9", 269.96, 236.385], ["M9", 269.96, 242.385], ["M9", 272.16, 230.385], ["M9", 272.16, 236.385],
  ["M9", 272.16, 242.385], ["M9", 274.36, 230.385], ["M9", 274.36, 236.385], ["M9", 274.36, 242.385],
  ["M9", 269.96, 273.585], ["M9", 269.96, 279.585], ["M9", 269.96, 285.585], ["M9", 272.16, 273.585],
  ["M9", 272.16, 279.585], ["M9", 272.16, 285.585], ["M9", 274.36, 273.585], ["M9", 274.36, 279.585],
  ["M9", 274.36, 285.585], ["M9", 313.16, 57.585], ["M9", 313.16, 63.585], ["M9", 313.16, 69.585],
  ["M9", 315.36, 57.585], ["M9", 315.36, 63.585], ["M9", 315.36, 69.585], ["M9", 317.56, 57.585],
  ["M9", 317.56, 63.585], ["M9", 317.56, 69.585], ["M9", 313.16, 100.785], ["M9", 313.16, 106.785],
  ["M9", 313.16, 112.785], ["M9", 315.36, 100.785], ["M9", 315.36, 106.785], ["M9", 315.36, 112.785],
  ["M9", 317.56, 100.785], ["M9", 317.56, 106.785], ["M9", 317.56, 112.785], ["M9", 313.16, 143.985],
  ["M9", 313.16, 149.985], ["M9", 313.16, 155.985], ["M9", 315.36, 143.985], ["M9", 315.36, 149.985],
  ["M9", 315.36, 155.985], ["M9", 317.56, 143.985], ["M9", 317.56, 149.985], ["M9", 317.56, 155.985],
  ["M9", 313.16, 187.185], ["M9", 313.16, 193.185], ["M9", 313.16, 199.185], ["M9", 315.36, 187.185],
  ["M9", 315.36, 193.185], ["M9", 315.36, 199.185], ["M9", 317.56, 187.185], ["M9", 317.56, 193.185],
  ["M9", 317.56, 199.185], ["M9", 313.16, 230.385], ["M9", 313.16, 236.385], ["M9", 313.16, 242.385],
  ["M9", 315.36, 230.385], ["M9", 315.36, 236.385], ["M9", 315.36, 242.385], ["M9", 317.56, 230.385],
  ["M9", 317.56, 236.385], ["M9", 317.56, 242.385], ["M9", 313.16, 273.585], ["M9", 313.16, 279.585],
  ["M9", 313.16, 285.585], ["M9", 315.36, 273.585], ["M9", 315.36, 279.585], ["M9", 315.36, 285.585],
  ["M9", 317.56, 273.585], ["M9", 317.56, 279.585], ["M9", 317.56, 285.585],
]
# VSS: 41 bumps, 369 points
sources.VSS = [
  ["M9", 29.16, 35.985], ["M9", 29.16, 41.985], ["M9", 29.16, 47.985], ["M9", 26.96, 35.985],
  ["M9", 26.96, 41.985], ["M9", 26.96, 47.985], ["M9", 24.76, 35.985], ["M9", 24.76, 41.985],
  ["M9", 24.76, 47.985], ["M9", 29.16, 79.185], ["M9", 29.16, 85.185], ["M9", 29.16, 91.185],
  ["M9", 26.96, 79.185], ["M9", 26.96, 85.185], ["M9", 26.96, 91.185], ["M9", 24.76, 79.185],
  ["M9", 24.76, 85.185], ["M9", 24.76, 91.185], ["M9", 29.16, 122.385], ["M9", 29.16, 128.385],
  ["M9", 29.16, 134.385], ["M9", 26.96, 122.385], ["M9", 26.96, 128.385], ["M9", 26.96, 134.385],
  ["M9", 24.76, 122.385], ["M9", 24.76, 128.385], ["M9", 24.76, 134.385], ["M9", 29.16, 165.585],
  ["M9", 29.16, 171.585], ["M9", 29.16, 177.585], ["M9", 26.96, 165.585], ["M9", 26.96, 171.585],
  ["M9", 26.96, 177.585], ["M9", 24.76, 165.585], ["M9", 24.76, 171.585], ["M9", 24.76, 177.585],
  ["M9", 29.16, 208.785], ["M9", 29.16, 214.785], ["M9", 29.16, 220.785], ["M9", 26.96, 208.785],
  ["M9", 26.96, 214.785], ["M9", 26.96, 220.785], ["M9", 24.76, 208.785], ["M9", 24.76, 214.785],
  ["M9", 24.76, 220.785], ["M9", 29.16, 251.985], ["M9", 29.16, 257.985], ["M9", 29.16, 263.985],
  ["M9", 26.96, 251.985], ["M9", 26.96, 257.985], ["M9", 26.96, 263.985], ["M9", 24.76, 251.985],
  ["M9", 24.76, 257.985], ["M9", 24.76, 263.985], ["M9", 72.36, 35.985], ["M9", 72.36, 41.985],
  ["M9", 72.36, 47.985], ["M9", 70.16, 35.985], ["M9", 70.16, 41.985], ["M9", 70.16, 47.985],
  ["M9", 67.96, 35.985], ["M9", 67.96, 41.985], ["M9", 67.96, 47.985], ["M9", 72.36, 79.185],
  ["M9", 72.36, 85.185], ["M9", 72.36, 91.185], ["M9", 70.16, 79.185], ["M9", 70.16, 85.185],
  ["M9", 70.16, 91.185], ["M9", 67.96, 79.185], ["M9", 67.96, 85.185], ["M9", 67.96, 91.185],
  ["M9", 72.36, 122.385], ["M9", 72.36, 128.385], ["M9", 72.36, 134.385], ["M9", 70.16, 122.385],
  ["M9", 70.16, 128.385], ["M9", 70.16, 134.385], ["M9", 67.96, 122.385], ["M9", 67.96, 128.385],
  ["M9", 67.96, 134.385], ["M9", 72.36, 165.585], ["M9", 72.36, 171.585], ["M9", 72.36, 177.585],
  ["M9", 70.16, 165.585], ["M9", 70.16, 171.585], ["M9", 70.16, 177.585], ["M9", 67.96, 165.585],
  ["M9", 67.96, 171.585], ["M9", 67.96, 177.585], ["M9", 72.36, 208.785], ["M9", 72.36, 214.785],
  ["M9", 72.36, 220.785], ["M9", 70.16, 208.785], ["M9", 70.16, 214.785], ["M9", 70.16, 220.785],
  ["M9", 67.96, 208.785], ["M9", 67.96, 214.785], ["M9", 67.96, 220.785], ["M9", 72.36, 251.985],
  ["M9", 72.36, 257.985], ["M9", 72.36, 263.985], ["M9", 70.16, 251.985], ["M9", 70.16, 257.985],
  ["M9", 70.16, 263.985], ["M9", 67.96, 251.985], ["M9", 67.96, 257.985], ["M9", 67.96, 263.985],
  ["M9", 115.56, 35.985], ["M9", 115.56, 41.985], ["M9", 115.56, 47.985], ["M9", 113.36, 35.985],
  ["M9", 113.36, 41.985], ["M9", 113.36, 47.985], ["M9", 111.16, 35.985], ["M9", 111.16, 41.985],
  ["M9", 111.16, 47.985], ["M9", 115.56, 79.185], ["M9", 115.56, 85.185], ["M9", 115.56, 91.185],
  ["M9", 113.36, 79.185], ["M9", 113.36, 85.185], ["M9", 113.36, 91.185], ["M9", 111.16, 79.185],
  ["M9", 111.16, 85.185], ["M9", 111.16, 91.185], ["M9", 115.56, 122.385], ["M9", 115.56, 128.385],
  ["M9", 115.56, 134.385], ["M9", 113.36, 122.385], ["M9", 113.36, 128.385], ["M9", 113.36, 134.385],
  ["M9", 111.16, 122.385], ["M9", 111.16, 128.385], ["M9", 111.16, 134.385], ["M9", 115.56, 165.585],
  ["M9", 115.56, 171.585], ["M9", 115.56, 177.585], ["M9", 113.36, 165.585], ["M9", 113.36, 171.585],
  ["M9", 113.36, 177.585], ["M9", 111.16, 165.585], ["M9", 111.16, 171.585], ["M9", 111.16, 177.585],
  ["M9", 115.56, 208.785], ["M9", 115.56, 214.785], ["M9", 115.56, 220.785], ["M9", 113.36, 208.785],
  ["M9", 113.36, 214.785], ["M9", 113.36, 220.785], ["M9", 111.16, 208.785], ["M9", 111.16, 214.785],
  ["M9", 111.16, 220.785], ["M9", 115.56, 251.985], ["M9", 115.56, 257.985], ["M9", 115.56, 263.985],
  ["M9", 113.36, 251.985], ["M9", 113.36, 257.985], ["M9", 113.36, 263.985], ["M9", 111.16, 251.985],
  ["M9", 111.16, 257.985], ["M9", 111.16, 263.985], ["M9", 158.76, 35.985], ["M9", 158.76, 41.985],
  ["M9", 158.76, 47.985], ["M9", 156.56, 35.985], ["M9", 156.56, 41.985], ["M9", 156.56, 47.985],
  ["M9", 154.36, 35.985], ["M9", 154.36, 41.985], ["M9", 154.36, 47.985], ["M9", 158.76, 79.185],
  ["M9", 158.76, 85.185], ["M9", 158.76, 91.185], ["M9", 156.56, 79.185], ["M9", 156.56, 85.185],
  ["M9", 156.56, 91.185], ["M9", 154.36, 79.185], ["M9", 154.36, 85.185], ["M9", 154.36, 91.185],
  ["M9", 158.76, 122.385], ["M9", 158.76, 128.385], ["M9", 158.76, 134.385], ["M9", 156.56, 122.385],
  ["M9", 156.56, 128.385], ["M9", 156.56, 134.385], ["M9", 154.36, 122.385], ["M9", 154.36, 128.385],
  ["M9", 154.36, 134.385], ["M9", 158.76, 165.585], ["M9", 158.76, 171.585], ["M9", 158.76, 177.585],
  ["M9", 156.56, 165.585], ["M9", 156.56, 171.585], ["M9", 156.56, 177.585], ["M9", 154.36, 165.585],
  ["M9", 154.36, 171.585], ["M9", 154.36, 177.585], ["M9", 158.76, 208.785], ["M9", 158.76, 214.785],
  ["M9", 158.76, 220.785], ["M9", 156.56, 208.785], ["M9", 156.56, 214.785], ["M9", 156.56, 220.785],
  ["M9", 154.36, 208.785], ["M9", 154.36, 214.785], ["M9", 154.36, 220.785], ["M9", 158.76, 251.985],
  ["M9", 158.76, 257.985], ["M9", 158.76, 263.985], ["M9", 156.56, 251.985], ["M9", 156.56, 257.985],
  ["M9", 156.56, 263.985], ["M9", 154.36, 251.985], ["M9", 154.36, 257.985], ["M9", 154.36, 263.985],
  ["M9", 201.96, 35.985], ["M9", 201.96, 41.985], ["M9", 201.96, 47.985], ["M9", 199.76, 35.985],
  ["M9", 199.76, 41.985], ["M9", 199.76, 47.985], ["M9", 197.56, 35.985], ["M9", 197.56, 41.985],
  ["M9", 197.56, 47.985], ["M9", 201.96, 79.185], ["M9", 201.96, 85.185], ["M9", 201.96, 91.185],
  ["M9", 199.76, 79.185], ["M9", 199.76, 85.185], ["M9", 199.76, 91.185], ["M9", 197.56, 79.185],
  ["M9", 197.56, 85.185], ["M9", 197.56, 91.185], ["M9", 201.96, 122.385], ["M9", 201.96, 128.385],
  ["M9", 201.96, 134.385], ["M9", 199.76, 122.385], ["M9", 199.76, 128.385], ["M9", 199.76, 134.385],
  ["M9", 197.56, 122.385], ["M9", 197.56, 128.385], ["M9", 197.56, 134.385], ["M9", 201.96, 165.585],
  ["M9", 201.96, 171.585], ["M9", 201.96, 177.585], ["M9", 199.76, 165.585], ["M9", 199.76, 171.585],
  ["M9", 199.76, 177.585], ["M9", 197.56, 165.585], ["M9", 197.56, 171.585], ["M9", 197.56, 177.585],
  ["M9", 201.96, 208.785], ["M9", 201.96, 214.785], ["M9", 201.96, 220.785], ["M9", 199.76, 208.785],
  ["M9", 199.76, 214.785], ["M9", 199.76, 220.785], ["M9", 197.56, 208.785], ["M9", 197.56, 214.785],
  ["M9", 197.56, 220.785], ["M9", 201.96, 251.985], ["M9", 201.96, 257.985], ["M9", 201.96, 263.985],
  ["M9", 199.76, 251.985], ["M9", 199.76, 257.985], ["M9", 199.76, 263.985], ["M9", 197.56, 251.985],
  ["M9", 197.56, 257.985], ["M9", 197.56, 263.985], ["M9", 245.16, 35.985], ["M9", 245.16, 41.985],
  ["M9", 245.16, 47.985], ["M9", 242.96, 35.985], ["M9", 242.96, 41.985], ["M9", 242.96, 47.985],
  ["M9", 240.76, 35.985], ["M9", 240.76, 41.985], ["M9", 240.76, 47.985], ["M9", 245.16, 79.185],
  ["M9", 245.16, 85.185], ["M9", 245.16, 91.185], ["M9", 242.96, 79.185], ["M9", 242.96, 85.185],
  ["M9", 242.96, 91.185], ["M9", 240.76, 79.185], ["M9", 240.76, 85.185], ["M9", 240.76, 91.185],
  ["M9", 245.16, 122.385], ["M9", 245.16, 128.385], ["M9", 245.16, 134.385], ["M9", 242.96, 122.385],
  ["M9", 242.96, 128.385], ["M9", 242.96, 134.385], ["M9", 240.76, 122.385], ["M9", 240.76, 128.385],
  ["M9", 240.76, 134.385], ["M9", 245.16, 165.585], ["M9", 245.16, 171.585], ["M9", 245.16, 177.585],
  ["M9", 242.96, 165.585], ["M9", 242.96, 171.585], ["M9", 242.96, 177.585], ["M9", 240.76, 165.585],
  ["M9", 240.76, 171.585], ["M9", 240.76, 177.585], ["M9", 245.16, 208.785], ["M9", 245.16, 214.785],
  ["M9", 245.16, 220.785], ["M9", 242.96, 208.785], ["M9", 242.96, 214.785], ["M9", 242.96, 220.785],
  ["M9", 240.76, 208.785], ["M9", 240.76, 214.785], ["M9", 240.76, 220.785], ["M9", 245.16, 251.985],
  ["M9", 245.16, 257.985], ["M9", 245.16, 263.985], ["M9", 242.96, 251.985], ["M9", 242.96, 257.985],
  ["M9", 242.96, 263.985], ["M9", 240.76, 251.985], ["M9", 240.76, 257.985], ["M9", 240.76, 263.985],
  ["M9", 288.36, 79.185], ["M9", 288.36, 85.185], ["M9", 288.36, 91.185], ["M9", 286.16, 79.185],
  ["M9", 286.16, 85.185], ["M9", 286.16, 91.185], ["M9", 283.96, 79.185], ["M9", 283.96, 85.185],
  ["M9", 283.96, 91.185], ["M9", 288.36, 122.385], ["M9", 288.36, 128.385], ["M9", 288.36, 134.385],
  ["M9", 286.16, 122.385], ["M9", 286.16, 128.385], ["M9", 286.16, 134.385], ["M9", 283.96, 122.385],
  ["M9", 283.96, 128.385], ["M9", 283.96, 134.385], ["M9", 288.36, 165.585], ["M9", 288.36, 171.585],
  ["M9", 288.36, 177.585], ["M9", 286.16, 165.585], ["M9", 286.16, 171.585], ["M9", 286.16, 177.585],
  ["M9", 283.96, 165.585], ["M9", 283.96, 171.585], ["M9", 283.96, 177.585], ["M9", 288.36, 208.785],
  ["M9", 288.36, 214.785], ["M9", 288.36, 220.785], ["M9", 286.16, 208.785], ["M9", 286.16, 214.785],
  ["M9", 286.16, 220.785], ["M9", 283.96, 208.785], ["M9", 283.96, 214.785], ["M9", 283.96, 220.785],
  ["M9", 288.36, 251.985], ["M9", 288.36, 257.985], ["M9", 288.36, 263.985], ["M9", 286.16, 251.985],
  ["M9", 286.16, 257.985], ["M9", 286.16, 263.985], ["M9", 283.96, 251.985], ["M9", 283.96, 257.985],
  ["M9", 283.96, 263.985],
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
