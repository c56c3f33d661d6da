# Copy of build/kb_top/bumps.toml, which scripts/bumps.tcl writes in the top's
# floorplan stage (make top-floorplan). CI holds the two equal.
# kb_top bumps: 50.0 um pitch, 16.0 um pads, feed points on M9
[power]
sources.VDD = [
  ["M9", 15.930, 10.600],
  ["M9", 15.930, 14.600],
  ["M9", 15.930, 18.600],
  ["M9", 15.930, 22.600],
  ["M9", 10.530, 10.600],
  ["M9", 10.530, 14.600],
  ["M9", 10.530, 18.600],
  ["M9", 10.530, 22.600],
  ["M9", 5.130, 10.600],
  ["M9", 5.130, 14.600],
  ["M9", 5.130, 18.600],
  ["M9", 5.130, 22.600],
  ["M9", 113.130, 10.600],
  ["M9", 113.130, 14.600],
  ["M9", 113.130, 18.600],
  ["M9", 113.130, 22.600],
  ["M9", 107.730, 10.600],
  ["M9", 107.730, 14.600],
  ["M9", 107.730, 18.600],
  ["M9", 107.730, 22.600],
  ["M9", 102.330, 10.600],
  ["M9", 102.330, 14.600],
  ["M9", 102.330, 18.600],
  ["M9", 102.330, 22.600],
  ["M9", 215.730, 10.600],
  ["M9", 215.730, 14.600],
  ["M9", 215.730, 18.600],
  ["M9", 215.730, 22.600],
  ["M9", 210.330, 10.600],
  ["M9", 210.330, 14.600],
  ["M9", 210.330, 18.600],
  ["M9", 210.330, 22.600],
  ["M9", 204.930, 10.600],
  ["M9", 204.930, 14.600],
  ["M9", 204.930, 18.600],
  ["M9", 204.930, 22.600],
  ["M9", 312.930, 10.600],
  ["M9", 312.930, 14.600],
  ["M9", 312.930, 18.600],
  ["M9", 312.930, 22.600],
  ["M9", 307.530, 10.600],
  ["M9", 307.530, 14.600],
  ["M9", 307.530, 18.600],
  ["M9", 307.530, 22.600],
  ["M9", 302.130, 10.600],
  ["M9", 302.130, 14.600],
  ["M9", 302.130, 18.600],
  ["M9", 302.130, 22.600],
  ["M9", 415.530, 10.600],
  ["M9", 415.530, 14.600],
  ["M9", 415.530, 18.600],
  ["M9", 415.530, 22.600],
  ["M9", 410.130, 10.600],
  ["M9", 410.130, 14.600],
  ["M9", 410.130, 18.600],
  ["M9", 410.130, 22.600],
  ["M9", 404.730, 10.600],
  ["M9", 404.730, 14.600],
  ["M9", 404.730, 18.600],
  ["M9", 404.730, 22.600],
  ["M9", 64.530, 60.600],
  ["M9", 64.530, 64.600],
  ["M9", 64.530, 68.600],
  ["M9", 64.530, 72.600],
  ["M9", 59.130, 60.600],
  ["M9", 59.130, 64.600],
  ["M9", 59.130, 68.600],
  ["M9", 59.130, 72.600],
  ["M9", 53.730, 60.600],
  ["M9", 53.730, 64.600],
  ["M9", 53.730, 68.600],
  ["M9", 53.730, 72.600],
  ["M9", 161.730, 60.600],
  ["M9", 161.730, 64.600],
  ["M9", 161.730, 68.600],
  ["M9", 161.730, 72.600],
  ["M9", 156.330, 60.600],
  ["M9", 156.330, 64.600],
  ["M9", 156.330, 68.600],
  ["M9", 156.330, 72.600],
  ["M9", 150.930, 60.600],
  ["M9", 150.930, 64.600],
  ["M9", 150.930, 68.600],
  ["M9", 150.930, 72.600],
  ["M9", 264.330, 60.600],
  ["M9", 264.330, 64.600],
  ["M9", 264.330, 68.600],
  ["M9", 264.330, 72.600],
  ["M9", 258.930, 60.600],
  ["M9", 258.930, 64.600],
  ["M9", 258.930, 68.600],
  ["M9", 258.930, 72.600],
  ["M9", 253.530, 60.600],
  ["M9", 253.530, 64.600],
  ["M9", 253.530, 68.600],
  ["M9", 253.530, 72.600],
  ["M9", 361.530, 60.600],
  ["M9", 361.530, 64.600],
  ["M9", 361.530, 68.600],
  ["M9", 361.530, 72.600],
  ["M9", 356.130, 60.600],
  ["M9", 356.130, 64.600],
  ["M9", 356.130, 68.600],
  ["M9", 356.130, 72.600],
  ["M9", 350.730, 60.600],
  ["M9", 350.730, 64.600],
  ["M9", 350.730, 68.600],
  ["M9", 350.730, 72.600],
  ["M9", 15.930, 110.600],
  ["M9", 15.930, 114.600],
  ["M9", 15.930, 118.600],
  ["M9", 15.930, 122.600],
  ["M9", 10.530, 110.600],
  ["M9", 10.530, 114.600],
  ["M9", 10.530, 118.600],
  ["M9", 10.530, 122.600],
  ["M9", 5.130, 110.600],
  ["M9", 5.130, 114.600],
  ["M9", 5.130, 118.600],
  ["M9", 5.130, 122.600],
  ["M9", 113.130, 110.600],
  ["M9", 113.130, 114.600],
  ["M9", 113.130, 118.600],
  ["M9", 113.130, 122.600],
  ["M9", 107.730, 110.600],
  ["M9", 107.730, 114.600],
  ["M9", 107.730, 118.600],
  ["M9", 107.730, 122.600],
  ["M9", 102.330, 110.600],
  ["M9", 102.330, 114.600],
  ["M9", 102.330, 118.600],
  ["M9", 102.330, 122.600],
  ["M9", 215.730, 110.600],
  ["M9", 215.730, 114.600],
  ["M9", 215.730, 118.600],
  ["M9", 215.730, 122.600],
  ["M9", 210.330, 110.600],
  ["M9", 210.330, 114.600],
  ["M9", 210.330, 118.600],
  ["M9", 210.330, 122.600],
  ["M9", 204.930, 110.600],
  ["M9", 204.930, 114.600],
  ["M9", 204.930, 118.600],
  ["M9", 204.930, 122.600],
  ["M9", 312.930, 110.600],
  ["M9", 312.930, 114.600],
  ["M9", 312.930, 118.600],
  ["M9", 312.930, 122.600],
  ["M9", 307.530, 110.600],
  ["M9", 307.530, 114.600],
  ["M9", 307.530, 118.600],
  ["M9", 307.530, 122.600],
  ["M9", 302.130, 110.600],
  ["M9", 302.130, 114.600],
  ["M9", 302.130, 118.600],
  ["M9", 302.130, 122.600],
  ["M9", 415.530, 110.600],
  ["M9", 415.530, 114.600],
  ["M9", 415.530, 118.600],
  ["M9", 415.530, 122.600],
  ["M9", 410.130, 110.600],
  ["M9", 410.130, 114.600],
  ["M9", 410.130, 118.600],
  ["M9", 410.130, 122.600],
  ["M9", 404.730, 110.600],
  ["M9", 404.730, 114.600],
  ["M9", 404.730, 118.600],
  ["M9", 404.730, 122.600],
  ["M9", 64.530, 160.600],
  ["M9", 64.530, 164.600],
  ["M9", 64.530, 168.600],
  ["M9", 64.530, 172.600],
  ["M9", 59.130, 160.600],
  ["M9", 59.130, 164.600],
  ["M9", 59.130, 168.600],
  ["M9", 59.130, 172.600],
  ["M9", 53.730, 160.600],
  ["M9", 53.730, 164.600],
  ["M9", 53.730, 168.600],
  ["M9", 53.730, 172.600],
  ["M9", 161.730, 160.600],
  ["M9", 161.730, 164.600],
  ["M9", 161.730, 168.600],
  ["M9", 161.730, 172.600],
  ["M9", 156.330, 160.600],
  ["M9", 156.330, 164.600],
  ["M9", 156.330, 168.600],
  ["M9", 156.330, 172.600],
  ["M9", 150.930, 160.600],
  ["M9", 150.930, 164.600],
  ["M9", 150.930, 168.600],
  ["M9", 150.930, 172.600],
  ["M9", 264.330, 160.600],
  ["M9", 264.330, 164.600],
  ["M9", 264.330, 168.600],
  ["M9", 264.330, 172.600],
  ["M9", 258.930, 160.600],
  ["M9", 258.930, 164.600],
  ["M9", 258.930, 168.600],
  ["M9", 258.930, 172.600],
  ["M9", 253.530, 160.600],
  ["M9", 253.530, 164.600],
  ["M9", 253.530, 168.600],
  ["M9", 253.530, 172.600],
  ["M9", 361.530, 160.600],
  ["M9", 361.530, 164.600],
  ["M9", 361.530, 168.600],
  ["M9", 361.530, 172.600],
  ["M9", 356.130, 160.600],
  ["M9", 356.130, 164.600],
  ["M9", 356.130, 168.600],
  ["M9", 356.130, 172.600],
  ["M9", 350.730, 160.600],
  ["M9", 350.730, 164.600],
  ["M9", 350.730, 168.600],
  ["M9", 350.730, 172.600],
  ["M9", 15.930, 210.600],
  ["M9", 15.930, 214.600],
  ["M9", 15.930, 218.600],
  ["M9", 15.930, 222.600],
  ["M9", 10.530, 210.600],
  ["M9", 10.530, 214.600],
  ["M9", 10.530, 218.600],
  ["M9", 10.530, 222.600],
  ["M9", 5.130, 210.600],
  ["M9", 5.130, 214.600],
  ["M9", 5.130, 218.600],
  ["M9", 5.130, 222.600],
  ["M9", 113.130, 210.600],
  ["M9", 113.130, 214.600],
  ["M9", 113.130, 218.600],
  ["M9", 113.130, 222.600],
  ["M9", 107.730, 210.600],
  ["M9", 107.730, 214.600],
  ["M9", 107.730, 218.600],
  ["M9", 107.730, 222.600],
  ["M9", 102.330, 210.600],
  ["M9", 102.330, 214.600],
  ["M9", 102.330, 218.600],
  ["M9", 102.330, 222.600],
  ["M9", 215.730, 210.600],
  ["M9", 215.730, 214.600],
  ["M9", 215.730, 218.600],
  ["M9", 215.730, 222.600],
  ["M9", 210.330, 210.600],
  ["M9", 210.330, 214.600],
  ["M9", 210.330, 218.600],
  ["M9", 210.330, 222.600],
  ["M9", 204.930, 210.600],
  ["M9", 204.930, 214.600],
  ["M9", 204.930, 218.600],
  ["M9", 204.930, 222.600],
  ["M9", 312.930, 210.600],
  ["M9", 312.930, 214.600],
  ["M9", 312.930, 218.600],
  ["M9", 312.930, 222.600],
  ["M9", 307.530, 210.600],
  ["M9", 307.530, 214.600],
  ["M9", 307.530, 218.600],
  ["M9", 307.530, 222.600],
  ["M9", 302.130, 210.600],
  ["M9", 302.130, 214.600],
  ["M9", 302.130, 218.600],
  ["M9", 302.130, 222.600],
  ["M9", 415.530, 210.600],
  ["M9", 415.530, 214.600],
  ["M9", 415.530, 218.600],
  ["M9", 415.530, 222.600],
  ["M9", 410.130, 210.600],
  ["M9", 410.130, 214.600],
  ["M9", 410.130, 218.600],
  ["M9", 410.130, 222.600],
  ["M9", 404.730, 210.600],
  ["M9", 404.730, 214.600],
  ["M9", 404.730, 218.600],
  ["M9", 404.730, 222.600],
  ["M9", 64.530, 260.600],
  ["M9", 64.530, 264.600],
  ["M9", 64.530, 268.600],
  ["M9", 64.530, 272.600],
  ["M9", 59.130, 260.600],
  ["M9", 59.130, 264.600],
  ["M9", 59.130, 268.600],
  ["M9", 59.130, 272.600],
  ["M9", 53.730, 260.600],
  ["M9", 53.730, 264.600],
  ["M9", 53.730, 268.600],
  ["M9", 53.730, 272.600],
  ["M9", 161.730, 260.600],
  ["M9", 161.730, 264.600],
  ["M9", 161.730, 268.600],
  ["M9", 161.730, 272.600],
  ["M9", 156.330, 260.600],
  ["M9", 156.330, 264.600],
  ["M9", 156.330, 268.600],
  ["M9", 156.330, 272.600],
  ["M9", 150.930, 260.600],
  ["M9", 150.930, 264.600],
  ["M9", 150.930, 268.600],
  ["M9", 150.930, 272.600],
  ["M9", 264.330, 260.600],
  ["M9", 264.330, 264.600],
  ["M9", 264.330, 268.600],
  ["M9", 264.330, 272.600],
  ["M9", 258.930, 260.600],
  ["M9", 258.930, 264.600],
  ["M9", 258.930, 268.600],
  ["M9", 258.930, 272.600],
  ["M9", 253.530, 260.600],
  ["M9", 253.530, 264.600],
  ["M9", 253.530, 268.600],
  ["M9", 253.530, 272.600],
  ["M9", 361.530, 260.600],
  ["M9", 361.530, 264.600],
  ["M9", 361.530, 268.600],
  ["M9", 361.530, 272.600],
  ["M9", 356.130, 260.600],
  ["M9", 356.130, 264.600],
  ["M9", 356.130, 268.600],
  ["M9", 356.130, 272.600],
  ["M9", 350.730, 260.600],
  ["M9", 350.730, 264.600],
  ["M9", 350.730, 268.600],
  ["M9", 350.730, 272.600],
  ["M9", 15.930, 310.600],
  ["M9", 15.930, 314.600],
  ["M9", 15.930, 318.600],
  ["M9", 15.930, 322.600],
  ["M9", 10.530, 310.600],
  ["M9", 10.530, 314.600],
  ["M9", 10.530, 318.600],
  ["M9", 10.530, 322.600],
  ["M9", 5.130, 310.600],
  ["M9", 5.130, 314.600],
  ["M9", 5.130, 318.600],
  ["M9", 5.130, 322.600],
  ["M9", 113.130, 310.600],
  ["M9", 113.130, 314.600],
  ["M9", 113.130, 318.600],
  ["M9", 113.130, 322.600],
  ["M9", 107.730, 310.600],
  ["M9", 107.730, 314.600],
  ["M9", 107.730, 318.600],
  ["M9", 107.730, 322.600],
  ["M9", 102.330, 310.600],
  ["M9", 102.330, 314.600],
  ["M9", 102.330, 318.600],
  ["M9", 102.330, 322.600],
  ["M9", 215.730, 310.600],
  ["M9", 215.730, 314.600],
  ["M9", 215.730, 318.600],
  ["M9", 215.730, 322.600],
  ["M9", 210.330, 310.600],
  ["M9", 210.330, 314.600],
  ["M9", 210.330, 318.600],
  ["M9", 210.330, 322.600],
  ["M9", 204.930, 310.600],
  ["M9", 204.930, 314.600],
  ["M9", 204.930, 318.600],
  ["M9", 204.930, 322.600],
  ["M9", 312.930, 310.600],
  ["M9", 312.930, 314.600],
  ["M9", 312.930, 318.600],
  ["M9", 312.930, 322.600],
  ["M9", 307.530, 310.600],
  ["M9", 307.530, 314.600],
  ["M9", 307.530, 318.600],
  ["M9", 307.530, 322.600],
  ["M9", 302.130, 310.600],
  ["M9", 302.130, 314.600],
  ["M9", 302.130, 318.600],
  ["M9", 302.130, 322.600],
  ["M9", 415.530, 310.600],
  ["M9", 415.530, 314.600],
  ["M9", 415.530, 318.600],
  ["M9", 415.530, 322.600],
  ["M9", 410.130, 310.600],
  ["M9", 410.130, 314.600],
  ["M9", 410.130, 318.600],
  ["M9", 410.130, 322.600],
  ["M9", 404.730, 310.600],
  ["M9", 404.730, 314.600],
  ["M9", 404.730, 318.600],
  ["M9", 404.730, 322.600],
  ["M9", 64.530, 360.600],
  ["M9", 64.530, 364.600],
  ["M9", 64.530, 368.600],
  ["M9", 64.530, 372.600],
  ["M9", 59.130, 360.600],
  ["M9", 59.130, 364.600],
  ["M9", 59.130, 368.600],
  ["M9", 59.130, 372.600],
  ["M9", 53.730, 360.600],
  ["M9", 53.730, 364.600],
  ["M9", 53.730, 368.600],
  ["M9", 53.730, 372.600],
  ["M9", 161.730, 360.600],
  ["M9", 161.730, 364.600],
  ["M9", 161.730, 368.600],
  ["M9", 161.730, 372.600],
  ["M9", 156.330, 360.600],
  ["M9", 156.330, 364.600],
  ["M9", 156.330, 368.600],
  ["M9", 156.330, 372.600],
  ["M9", 150.930, 360.600],
  ["M9", 150.930, 364.600],
  ["M9", 150.930, 368.600],
  ["M9", 150.930, 372.600],
  ["M9", 264.330, 360.600],
  ["M9", 264.330, 364.600],
  ["M9", 264.330, 368.600],
  ["M9", 264.330, 372.600],
  ["M9", 258.930, 360.600],
  ["M9", 258.930, 364.600],
  ["M9", 258.930, 368.600],
  ["M9", 258.930, 372.600],
  ["M9", 253.530, 360.600],
  ["M9", 253.530, 364.600],
  ["M9", 253.530, 368.600],
  ["M9", 253.530, 372.600],
  ["M9", 361.530, 360.600],
  ["M9", 361.530, 364.600],
  ["M9", 361.530, 368.600],
  ["M9", 361.530, 372.600],
  ["M9", 356.130, 360.600],
  ["M9", 356.130, 364.600],
  ["M9", 356.130, 368.600],
  ["M9", 356.130, 372.600],
  ["M9", 350.730, 360.600],
  ["M9", 350.730, 364.600],
  ["M9", 350.730, 368.600],
  ["M9", 350.730, 372.600],
  ["M9", 15.930, 410.600],
  ["M9", 15.930, 414.600],
  ["M9", 15.930, 418.600],
  ["M9", 15.930, 422.600],
  ["M9", 10.530, 410.600],
  ["M9", 10.530, 414.600],
  ["M9", 10.530, 418.600],
  ["M9", 10.530, 422.600],
  ["M9", 5.130, 410.600],
  ["M9", 5.130, 414.600],
  ["M9", 5.130, 418.600],
  ["M9", 5.130, 422.600],
  ["M9", 113.130, 410.600],
  ["M9", 113.130, 414.600],
  ["M9", 113.130, 418.600],
  ["M9", 113.130, 422.600],
  ["M9", 107.730, 410.600],
  ["M9", 107.730, 414.600],
  ["M9", 107.730, 418.600],
  ["M9", 107.730, 422.600],
  ["M9", 102.330, 410.600],
  ["M9", 102.330, 414.600],
  ["M9", 102.330, 418.600],
  ["M9", 102.330, 422.600],
  ["M9", 215.730, 410.600],
  ["M9", 215.730, 414.600],
  ["M9", 215.730, 418.600],
  ["M9", 215.730, 422.600],
  ["M9", 210.330, 410.600],
  ["M9", 210.330, 414.600],
  ["M9", 210.330, 418.600],
  ["M9", 210.330, 422.600],
  ["M9", 204.930, 410.600],
  ["M9", 204.930, 414.600],
  ["M9", 204.930, 418.600],
  ["M9", 204.930, 422.600],
  ["M9", 312.930, 410.600],
  ["M9", 312.930, 414.600],
  ["M9", 312.930, 418.600],
  ["M9", 312.930, 422.600],
  ["M9", 307.530, 410.600],
  ["M9", 307.530, 414.600],
  ["M9", 307.530, 418.600],
  ["M9", 307.530, 422.600],
  ["M9", 302.130, 410.600],
  ["M9", 302.130, 414.600],
  ["M9", 302.130, 418.600],
  ["M9", 302.130, 422.600],
  ["M9", 415.530, 410.600],
  ["M9", 415.530, 414.600],
  ["M9", 415.530, 418.600],
  ["M9", 415.530, 422.600],
  ["M9", 410.130, 410.600],
  ["M9", 410.130, 414.600],
  ["M9", 410.130, 418.600],
  ["M9", 410.130, 422.600],
  ["M9", 404.730, 410.600],
  ["M9", 404.730, 414.600],
  ["M9", 404.730, 418.600],
  ["M9", 404.730, 422.600],
  ["M9", 64.530, 460.600],
  ["M9", 64.530, 464.600],
  ["M9", 64.530, 468.600],
  ["M9", 64.530, 472.600],
  ["M9", 59.130, 460.600],
  ["M9", 59.130, 464.600],
  ["M9", 59.130, 468.600],
  ["M9", 59.130, 472.600],
  ["M9", 53.730, 460.600],
  ["M9", 53.730, 464.600],
  ["M9", 53.730, 468.600],
  ["M9", 53.730, 472.600],
  ["M9", 161.730, 460.600],
  ["M9", 161.730, 464.600],
  ["M9", 161.730, 468.600],
  ["M9", 161.730, 472.600],
  ["M9", 156.330, 460.600],
  ["M9", 156.330, 464.600],
  ["M9", 156.330, 468.600],
  ["M9", 156.330, 472.600],
  ["M9", 150.930, 460.600],
  ["M9", 150.930, 464.600],
  ["M9", 150.930, 468.600],
  ["M9", 150.930, 472.600],
  ["M9", 264.330, 460.600],
  ["M9", 264.330, 464.600],
  ["M9", 264.330, 468.600],
  ["M9", 264.330, 472.600],
  ["M9", 258.930, 460.600],
  ["M9", 258.930, 464.600],
  ["M9", 258.930, 468.600],
  ["M9", 258.930, 472.600],
  ["M9", 253.530, 460.600],
  ["M9", 253.530, 464.600],
  ["M9", 253.530, 468.600],
  ["M9", 253.530, 472.600],
  ["M9", 361.530, 460.600],
  ["M9", 361.530, 464.600],
  ["M9", 361.530, 468.600],
  ["M9", 361.530, 472.600],
  ["M9", 356.130, 460.600],
  ["M9", 356.130, 464.600],
  ["M9", 356.130, 468.600],
  ["M9", 356.130, 472.600],
  ["M9", 350.730, 460.600],
  ["M9", 350.730, 464.600],
  ["M9", 350.730, 468.600],
  ["M9", 350.730, 472.600],
  ["M9", 15.930, 510.600],
  ["M9", 15.930, 514.600],
  ["M9", 15.930, 518.600],
  ["M9", 15.930, 522.600],
  ["M9", 10.530, 510.600],
  ["M9", 10.530, 514.600],
  ["M9", 10.530, 518.600],
  ["M9", 10.530, 522.600],
  ["M9", 5.130, 510.600],
  ["M9", 5.130, 514.600],
  ["M9", 5.130, 518.600],
  ["M9", 5.130, 522.600],
  ["M9", 113.130, 510.600],
  ["M9", 113.130, 514.600],
  ["M9", 113.130, 518.600],
  ["M9", 113.130, 522.600],
  ["M9", 107.730, 510.600],
  ["M9", 107.730, 514.600],
  ["M9", 107.730, 518.600],
  ["M9", 107.730, 522.600],
  ["M9", 102.330, 510.600],
  ["M9", 102.330, 514.600],
  ["M9", 102.330, 518.600],
  ["M9", 102.330, 522.600],
  ["M9", 215.730, 510.600],
  ["M9", 215.730, 514.600],
  ["M9", 215.730, 518.600],
  ["M9", 215.730, 522.600],
  ["M9", 210.330, 510.600],
  ["M9", 210.330, 514.600],
  ["M9", 210.330, 518.600],
  ["M9", 210.330, 522.600],
  ["M9", 204.930, 510.600],
  ["M9", 204.930, 514.600],
  ["M9", 204.930, 518.600],
  ["M9", 204.930, 522.600],
  ["M9", 312.930, 510.600],
  ["M9", 312.930, 514.600],
  ["M9", 312.930, 518.600],
  ["M9", 312.930, 522.600],
  ["M9", 307.530, 510.600],
  ["M9", 307.530, 514.600],
  ["M9", 307.530, 518.600],
  ["M9", 307.530, 522.600],
  ["M9", 302.130, 510.600],
  ["M9", 302.130, 514.600],
  ["M9", 302.130, 518.600],
  ["M9", 302.130, 522.600],
  ["M9", 415.530, 510.600],
  ["M9", 415.530, 514.600],
  ["M9", 415.530, 518.600],
  ["M9", 415.530, 522.600],
  ["M9", 410.130, 510.600],
  ["M9", 410.130, 514.600],
  ["M9", 410.130, 518.600],
  ["M9", 410.130, 522.600],
  ["M9", 404.730, 510.600],
  ["M9", 404.730, 514.600],
  ["M9", 404.730, 518.600],
  ["M9", 404.730, 522.600],
  ["M9", 64.530, 560.600],
  ["M9", 64.530, 564.600],
  ["M9", 64.530, 568.600],
  ["M9", 64.530, 572.600],
  ["M9", 59.130, 560.600],
  ["M9", 59.130, 564.600],
  ["M9", 59.130, 568.600],
  ["M9", 59.130, 572.600],
  ["M9", 53.730, 560.600],
  ["M9", 53.730, 564.600],
  ["M9", 53.730, 568.600],
  ["M9", 53.730, 572.600],
  ["M9", 161.730, 560.600],
  ["M9", 161.730, 564.600],
  ["M9", 161.730, 568.600],
  ["M9", 161.730, 572.600],
  ["M9", 156.330, 560.600],
  ["M9", 156.330, 564.600],
  ["M9", 156.330, 568.600],
  ["M9", 156.330, 572.600],
  ["M9", 150.930, 560.600],
  ["M9", 150.930, 564.600],
  ["M9", 150.930, 568.600],
  ["M9", 150.930, 572.600],
  ["M9", 264.330, 560.600],
  ["M9", 264.330, 564.600],
  ["M9", 264.330, 568.600],
  ["M9", 264.330, 572.600],
  ["M9", 258.930, 560.600],
  ["M9", 258.930, 564.600],
  ["M9", 258.930, 568.600],
  ["M9", 258.930, 572.600],
  ["M9", 253.530, 560.600],
  ["M9", 253.530, 564.600],
  ["M9", 253.530, 568.600],
  ["M9", 253.530, 572.600],
  ["M9", 361.530, 560.600],
  ["M9", 361.530, 564.600],
  ["M9", 361.530, 568.600],
  ["M9", 361.530, 572.600],
  ["M9", 356.130, 560.600],
  ["M9", 356.130, 564.600],
  ["M9", 356.130, 568.600],
  ["M9", 356.130, 572.600],
  ["M9", 350.730, 560.600],
  ["M9", 350.730, 564.600],
  ["M9", 350.730, 568.600],
  ["M9", 350.730, 572.600]
]
sources.VSS = [
  ["M9", 61.830, 10.600],
  ["M9", 61.830, 14.600],
  ["M9", 61.830, 18.600],
  ["M9", 61.830, 22.600],
  ["M9", 56.430, 10.600],
  ["M9", 56.430, 14.600],
  ["M9", 56.430, 18.600],
  ["M9", 56.430, 22.600],
  ["M9", 51.030, 10.600],
  ["M9", 51.030, 14.600],
  ["M9", 51.030, 18.600],
  ["M9", 51.030, 22.600],
  ["M9", 164.430, 10.600],
  ["M9", 164.430, 14.600],
  ["M9", 164.430, 18.600],
  ["M9", 164.430, 22.600],
  ["M9", 159.030, 10.600],
  ["M9", 159.030, 14.600],
  ["M9", 159.030, 18.600],
  ["M9", 159.030, 22.600],
  ["M9", 153.630, 10.600],
  ["M9", 153.630, 14.600],
  ["M9", 153.630, 18.600],
  ["M9", 153.630, 22.600],
  ["M9", 261.630, 10.600],
  ["M9", 261.630, 14.600],
  ["M9", 261.630, 18.600],
  ["M9", 261.630, 22.600],
  ["M9", 256.230, 10.600],
  ["M9", 256.230, 14.600],
  ["M9", 256.230, 18.600],
  ["M9", 256.230, 22.600],
  ["M9", 250.830, 10.600],
  ["M9", 250.830, 14.600],
  ["M9", 250.830, 18.600],
  ["M9", 250.830, 22.600],
  ["M9", 364.230, 10.600],
  ["M9", 364.230, 14.600],
  ["M9", 364.230, 18.600],
  ["M9", 364.230, 22.600],
  ["M9", 358.830, 10.600],
  ["M9", 358.830, 14.600],
  ["M9", 358.830, 18.600],
  ["M9", 358.830, 22.600],
  ["M9", 353.430, 10.600],
  ["M9", 353.430, 14.600],
  ["M9", 353.430, 18.600],
  ["M9", 353.430, 22.600],
  ["M9", 13.230, 60.600],
  ["M9", 13.230, 64.600],
  ["M9", 13.230, 68.600],
  ["M9", 13.230, 72.600],
  ["M9", 7.830, 60.600],
  ["M9", 7.830, 64.600],
  ["M9", 7.830, 68.600],
  ["M9", 7.830, 72.600],
  ["M9", 2.430, 60.600],
  ["M9", 2.430, 64.600],
  ["M9", 2.430, 68.600],
  ["M9", 2.430, 72.600],
  ["M9", 115.830, 60.600],
  ["M9", 115.830, 64.600],
  ["M9", 115.830, 68.600],
  ["M9", 115.830, 72.600],
  ["M9", 110.430, 60.600],
  ["M9", 110.430, 64.600],
  ["M9", 110.430, 68.600],
  ["M9", 110.430, 72.600],
  ["M9", 105.030, 60.600],
  ["M9", 105.030, 64.600],
  ["M9", 105.030, 68.600],
  ["M9", 105.030, 72.600],
  ["M9", 213.030, 60.600],
  ["M9", 213.030, 64.600],
  ["M9", 213.030, 68.600],
  ["M9", 213.030, 72.600],
  ["M9", 207.630, 60.600],
  ["M9", 207.630, 64.600],
  ["M9", 207.630, 68.600],
  ["M9", 207.630, 72.600],
  ["M9", 202.230, 60.600],
  ["M9", 202.230, 64.600],
  ["M9", 202.230, 68.600],
  ["M9", 202.230, 72.600],
  ["M9", 315.630, 60.600],
  ["M9", 315.630, 64.600],
  ["M9", 315.630, 68.600],
  ["M9", 315.630, 72.600],
  ["M9", 310.230, 60.600],
  ["M9", 310.230, 64.600],
  ["M9", 310.230, 68.600],
  ["M9", 310.230, 72.600],
  ["M9", 304.830, 60.600],
  ["M9", 304.830, 64.600],
  ["M9", 304.830, 68.600],
  ["M9", 304.830, 72.600],
  ["M9", 412.830, 60.600],
  ["M9", 412.830, 64.600],
  ["M9", 412.830, 68.600],
  ["M9", 412.830, 72.600],
  ["M9", 407.430, 60.600],
  ["M9", 407.430, 64.600],
  ["M9", 407.430, 68.600],
  ["M9", 407.430, 72.600],
  ["M9", 402.030, 60.600],
  ["M9", 402.030, 64.600],
  ["M9", 402.030, 68.600],
  ["M9", 402.030, 72.600],
  ["M9", 61.830, 110.600],
  ["M9", 61.830, 114.600],
  ["M9", 61.830, 118.600],
  ["M9", 61.830, 122.600],
  ["M9", 56.430, 110.600],
  ["M9", 56.430, 114.600],
  ["M9", 56.430, 118.600],
  ["M9", 56.430, 122.600],
  ["M9", 51.030, 110.600],
  ["M9", 51.030, 114.600],
  ["M9", 51.030, 118.600],
  ["M9", 51.030, 122.600],
  ["M9", 164.430, 110.600],
  ["M9", 164.430, 114.600],
  ["M9", 164.430, 118.600],
  ["M9", 164.430, 122.600],
  ["M9", 159.030, 110.600],
  ["M9", 159.030, 114.600],
  ["M9", 159.030, 118.600],
  ["M9", 159.030, 122.600],
  ["M9", 153.630, 110.600],
  ["M9", 153.630, 114.600],
  ["M9", 153.630, 118.600],
  ["M9", 153.630, 122.600],
  ["M9", 261.630, 110.600],
  ["M9", 261.630, 114.600],
  ["M9", 261.630, 118.600],
  ["M9", 261.630, 122.600],
  ["M9", 256.230, 110.600],
  ["M9", 256.230, 114.600],
  ["M9", 256.230, 118.600],
  ["M9", 256.230, 122.600],
  ["M9", 250.830, 110.600],
  ["M9", 250.830, 114.600],
  ["M9", 250.830, 118.600],
  ["M9", 250.830, 122.600],
  ["M9", 364.230, 110.600],
  ["M9", 364.230, 114.600],
  ["M9", 364.230, 118.600],
  ["M9", 364.230, 122.600],
  ["M9", 358.830, 110.600],
  ["M9", 358.830, 114.600],
  ["M9", 358.830, 118.600],
  ["M9", 358.830, 122.600],
  ["M9", 353.430, 110.600],
  ["M9", 353.430, 114.600],
  ["M9", 353.430, 118.600],
  ["M9", 353.430, 122.600],
  ["M9", 13.230, 160.600],
  ["M9", 13.230, 164.600],
  ["M9", 13.230, 168.600],
  ["M9", 13.230, 172.600],
  ["M9", 7.830, 160.600],
  ["M9", 7.830, 164.600],
  ["M9", 7.830, 168.600],
  ["M9", 7.830, 172.600],
  ["M9", 2.430, 160.600],
  ["M9", 2.430, 164.600],
  ["M9", 2.430, 168.600],
  ["M9", 2.430, 172.600],
  ["M9", 115.830, 160.600],
  ["M9", 115.830, 164.600],
  ["M9", 115.830, 168.600],
  ["M9", 115.830, 172.600],
  ["M9", 110.430, 160.600],
  ["M9", 110.430, 164.600],
  ["M9", 110.430, 168.600],
  ["M9", 110.430, 172.600],
  ["M9", 105.030, 160.600],
  ["M9", 105.030, 164.600],
  ["M9", 105.030, 168.600],
  ["M9", 105.030, 172.600],
  ["M9", 213.030, 160.600],
  ["M9", 213.030, 164.600],
  ["M9", 213.030, 168.600],
  ["M9", 213.030, 172.600],
  ["M9", 207.630, 160.600],
  ["M9", 207.630, 164.600],
  ["M9", 207.630, 168.600],
  ["M9", 207.630, 172.600],
  ["M9", 202.230, 160.600],
  ["M9", 202.230, 164.600],
  ["M9", 202.230, 168.600],
  ["M9", 202.230, 172.600],
  ["M9", 315.630, 160.600],
  ["M9", 315.630, 164.600],
  ["M9", 315.630, 168.600],
  ["M9", 315.630, 172.600],
  ["M9", 310.230, 160.600],
  ["M9", 310.230, 164.600],
  ["M9", 310.230, 168.600],
  ["M9", 310.230, 172.600],
  ["M9", 304.830, 160.600],
  ["M9", 304.830, 164.600],
  ["M9", 304.830, 168.600],
  ["M9", 304.830, 172.600],
  ["M9", 412.830, 160.600],
  ["M9", 412.830, 164.600],
  ["M9", 412.830, 168.600],
  ["M9", 412.830, 172.600],
  ["M9", 407.430, 160.600],
  ["M9", 407.430, 164.600],
  ["M9", 407.430, 168.600],
  ["M9", 407.430, 172.600],
  ["M9", 402.030, 160.600],
  ["M9", 402.030, 164.600],
  ["M9", 402.030, 168.600],
  ["M9", 402.030, 172.600],
  ["M9", 61.830, 210.600],
  ["M9", 61.830, 214.600],
  ["M9", 61.830, 218.600],
  ["M9", 61.830, 222.600],
  ["M9", 56.430, 210.600],
  ["M9", 56.430, 214.600],
  ["M9", 56.430, 218.600],
  ["M9", 56.430, 222.600],
  ["M9", 51.030, 210.600],
  ["M9", 51.030, 214.600],
  ["M9", 51.030, 218.600],
  ["M9", 51.030, 222.600],
  ["M9", 164.430, 210.600],
  ["M9", 164.430, 214.600],
  ["M9", 164.430, 218.600],
  ["M9", 164.430, 222.600],
  ["M9", 159.030, 210.600],
  ["M9", 159.030, 214.600],
  ["M9", 159.030, 218.600],
  ["M9", 159.030, 222.600],
  ["M9", 153.630, 210.600],
  ["M9", 153.630, 214.600],
  ["M9", 153.630, 218.600],
  ["M9", 153.630, 222.600],
  ["M9", 261.630, 210.600],
  ["M9", 261.630, 214.600],
  ["M9", 261.630, 218.600],
  ["M9", 261.630, 222.600],
  ["M9", 256.230, 210.600],
  ["M9", 256.230, 214.600],
  ["M9", 256.230, 218.600],
  ["M9", 256.230, 222.600],
  ["M9", 250.830, 210.600],
  ["M9", 250.830, 214.600],
  ["M9", 250.830, 218.600],
  ["M9", 250.830, 222.600],
  ["M9", 364.230, 210.600],
  ["M9", 364.230, 214.600],
  ["M9", 364.230, 218.600],
  ["M9", 364.230, 222.600],
  ["M9", 358.830, 210.600],
  ["M9", 358.830, 214.600],
  ["M9", 358.830, 218.600],
  ["M9", 358.830, 222.600],
  ["M9", 353.430, 210.600],
  ["M9", 353.430, 214.600],
  ["M9", 353.430, 218.600],
  ["M9", 353.430, 222.600],
  ["M9", 13.230, 260.600],
  ["M9", 13.230, 264.600],
  ["M9", 13.230, 268.600],
  ["M9", 13.230, 272.600],
  ["M9", 7.830, 260.600],
  ["M9", 7.830, 264.600],
  ["M9", 7.830, 268.600],
  ["M9", 7.830, 272.600],
  ["M9", 2.430, 260.600],
  ["M9", 2.430, 264.600],
  ["M9", 2.430, 268.600],
  ["M9", 2.430, 272.600],
  ["M9", 115.830, 260.600],
  ["M9", 115.830, 264.600],
  ["M9", 115.830, 268.600],
  ["M9", 115.830, 272.600],
  ["M9", 110.430, 260.600],
  ["M9", 110.430, 264.600],
  ["M9", 110.430, 268.600],
  ["M9", 110.430, 272.600],
  ["M9", 105.030, 260.600],
  ["M9", 105.030, 264.600],
  ["M9", 105.030, 268.600],
  ["M9", 105.030, 272.600],
  ["M9", 213.030, 260.600],
  ["M9", 213.030, 264.600],
  ["M9", 213.030, 268.600],
  ["M9", 213.030, 272.600],
  ["M9", 207.630, 260.600],
  ["M9", 207.630, 264.600],
  ["M9", 207.630, 268.600],
  ["M9", 207.630, 272.600],
  ["M9", 202.230, 260.600],
  ["M9", 202.230, 264.600],
  ["M9", 202.230, 268.600],
  ["M9", 202.230, 272.600],
  ["M9", 315.630, 260.600],
  ["M9", 315.630, 264.600],
  ["M9", 315.630, 268.600],
  ["M9", 315.630, 272.600],
  ["M9", 310.230, 260.600],
  ["M9", 310.230, 264.600],
  ["M9", 310.230, 268.600],
  ["M9", 310.230, 272.600],
  ["M9", 304.830, 260.600],
  ["M9", 304.830, 264.600],
  ["M9", 304.830, 268.600],
  ["M9", 304.830, 272.600],
  ["M9", 412.830, 260.600],
  ["M9", 412.830, 264.600],
  ["M9", 412.830, 268.600],
  ["M9", 412.830, 272.600],
  ["M9", 407.430, 260.600],
  ["M9", 407.430, 264.600],
  ["M9", 407.430, 268.600],
  ["M9", 407.430, 272.600],
  ["M9", 402.030, 260.600],
  ["M9", 402.030, 264.600],
  ["M9", 402.030, 268.600],
  ["M9", 402.030, 272.600],
  ["M9", 61.830, 310.600],
  ["M9", 61.830, 314.600],
  ["M9", 61.830, 318.600],
  ["M9", 61.830, 322.600],
  ["M9", 56.430, 310.600],
  ["M9", 56.430, 314.600],
  ["M9", 56.430, 318.600],
  ["M9", 56.430, 322.600],
  ["M9", 51.030, 310.600],
  ["M9", 51.030, 314.600],
  ["M9", 51.030, 318.600],
  ["M9", 51.030, 322.600],
  ["M9", 164.430, 310.600],
  ["M9", 164.430, 314.600],
  ["M9", 164.430, 318.600],
  ["M9", 164.430, 322.600],
  ["M9", 159.030, 310.600],
  ["M9", 159.030, 314.600],
  ["M9", 159.030, 318.600],
  ["M9", 159.030, 322.600],
  ["M9", 153.630, 310.600],
  ["M9", 153.630, 314.600],
  ["M9", 153.630, 318.600],
  ["M9", 153.630, 322.600],
  ["M9", 261.630, 310.600],
  ["M9", 261.630, 314.600],
  ["M9", 261.630, 318.600],
  ["M9", 261.630, 322.600],
  ["M9", 256.230, 310.600],
  ["M9", 256.230, 314.600],
  ["M9", 256.230, 318.600],
  ["M9", 256.230, 322.600],
  ["M9", 250.830, 310.600],
  ["M9", 250.830, 314.600],
  ["M9", 250.830, 318.600],
  ["M9", 250.830, 322.600],
  ["M9", 364.230, 310.600],
  ["M9", 364.230, 314.600],
  ["M9", 364.230, 318.600],
  ["M9", 364.230, 322.600],
  ["M9", 358.830, 310.600],
  ["M9", 358.830, 314.600],
  ["M9", 358.830, 318.600],
  ["M9", 358.830, 322.600],
  ["M9", 353.430, 310.600],
  ["M9", 353.430, 314.600],
  ["M9", 353.430, 318.600],
  ["M9", 353.430, 322.600],
  ["M9", 13.230, 360.600],
  ["M9", 13.230, 364.600],
  ["M9", 13.230, 368.600],
  ["M9", 13.230, 372.600],
  ["M9", 7.830, 360.600],
  ["M9", 7.830, 364.600],
  ["M9", 7.830, 368.600],
  ["M9", 7.830, 372.600],
  ["M9", 2.430, 360.600],
  ["M9", 2.430, 364.600],
  ["M9", 2.430, 368.600],
  ["M9", 2.430, 372.600],
  ["M9", 115.830, 360.600],
  ["M9", 115.830, 364.600],
  ["M9", 115.830, 368.600],
  ["M9", 115.830, 372.600],
  ["M9", 110.430, 360.600],
  ["M9", 110.430, 364.600],
  ["M9", 110.430, 368.600],
  ["M9", 110.430, 372.600],
  ["M9", 105.030, 360.600],
  ["M9", 105.030, 364.600],
  ["M9", 105.030, 368.600],
  ["M9", 105.030, 372.600],
  ["M9", 213.030, 360.600],
  ["M9", 213.030, 364.600],
  ["M9", 213.030, 368.600],
  ["M9", 213.030, 372.600],
  ["M9", 207.630, 360.600],
  ["M9", 207.630, 364.600],
  ["M9", 207.630, 368.600],
  ["M9", 207.630, 372.600],
  ["M9", 202.230, 360.600],
  ["M9", 202.230, 364.600],
  ["M9", 202.230, 368.600],
  ["M9", 202.230, 372.600],
  ["M9", 315.630, 360.600],
  ["M9", 315.630, 364.600],
  ["M9", 315.630, 368.600],
  ["M9", 315.630, 372.600],
  ["M9", 310.230, 360.600],
  ["M9", 310.230, 364.600],
  ["M9", 310.230, 368.600],
  ["M9", 310.230, 372.600],
  ["M9", 304.830, 360.600],
  ["M9", 304.830, 364.600],
  ["M9", 304.830, 368.600],
  ["M9", 304.830, 372.600],
  ["M9", 412.830, 360.600],
  ["M9", 412.830, 364.600],
  ["M9", 412.830, 368.600],
  ["M9", 412.830, 372.600],
  ["M9", 407.430, 360.600],
  ["M9", 407.430, 364.600],
  ["M9", 407.430, 368.600],
  ["M9", 407.430, 372.600],
  ["M9", 402.030, 360.600],
  ["M9", 402.030, 364.600],
  ["M9", 402.030, 368.600],
  ["M9", 402.030, 372.600],
  ["M9", 61.830, 410.600],
  ["M9", 61.830, 414.600],
  ["M9", 61.830, 418.600],
  ["M9", 61.830, 422.600],
  ["M9", 56.430, 410.600],
  ["M9", 56.430, 414.600],
  ["M9", 56.430, 418.600],
  ["M9", 56.430, 422.600],
  ["M9", 51.030, 410.600],
  ["M9", 51.030, 414.600],
  ["M9", 51.030, 418.600],
  ["M9", 51.030, 422.600],
  ["M9", 164.430, 410.600],
  ["M9", 164.430, 414.600],
  ["M9", 164.430, 418.600],
  ["M9", 164.430, 422.600],
  ["M9", 159.030, 410.600],
  ["M9", 159.030, 414.600],
  ["M9", 159.030, 418.600],
  ["M9", 159.030, 422.600],
  ["M9", 153.630, 410.600],
  ["M9", 153.630, 414.600],
  ["M9", 153.630, 418.600],
  ["M9", 153.630, 422.600],
  ["M9", 261.630, 410.600],
  ["M9", 261.630, 414.600],
  ["M9", 261.630, 418.600],
  ["M9", 261.630, 422.600],
  ["M9", 256.230, 410.600],
  ["M9", 256.230, 414.600],
  ["M9", 256.230, 418.600],
  ["M9", 256.230, 422.600],
  ["M9", 250.830, 410.600],
  ["M9", 250.830, 414.600],
  ["M9", 250.830, 418.600],
  ["M9", 250.830, 422.600],
  ["M9", 364.230, 410.600],
  ["M9", 364.230, 414.600],
  ["M9", 364.230, 418.600],
  ["M9", 364.230, 422.600],
  ["M9", 358.830, 410.600],
  ["M9", 358.830, 414.600],
  ["M9", 358.830, 418.600],
  ["M9", 358.830, 422.600],
  ["M9", 353.430, 410.600],
  ["M9", 353.430, 414.600],
  ["M9", 353.430, 418.600],
  ["M9", 353.430, 422.600],
  ["M9", 13.230, 460.600],
  ["M9", 13.230, 464.600],
  ["M9", 13.230, 468.600],
  ["M9", 13.230, 472.600],
  ["M9", 7.830, 460.600],
  ["M9", 7.830, 464.600],
  ["M9", 7.830, 468.600],
  ["M9", 7.830, 472.600],
  ["M9", 2.430, 460.600],
  ["M9", 2.430, 464.600],
  ["M9", 2.430, 468.600],
  ["M9", 2.430, 472.600],
  ["M9", 115.830, 460.600],
  ["M9", 115.830, 464.600],
  ["M9", 115.830, 468.600],
  ["M9", 115.830, 472.600],
  ["M9", 110.430, 460.600],
  ["M9", 110.430, 464.600],
  ["M9", 110.430, 468.600],
  ["M9", 110.430, 472.600],
  ["M9", 105.030, 460.600],
  ["M9", 105.030, 464.600],
  ["M9", 105.030, 468.600],
  ["M9", 105.030, 472.600],
  ["M9", 213.030, 460.600],
  ["M9", 213.030, 464.600],
  ["M9", 213.030, 468.600],
  ["M9", 213.030, 472.600],
  ["M9", 207.630, 460.600],
  ["M9", 207.630, 464.600],
  ["M9", 207.630, 468.600],
  ["M9", 207.630, 472.600],
  ["M9", 202.230, 460.600],
  ["M9", 202.230, 464.600],
  ["M9", 202.230, 468.600],
  ["M9", 202.230, 472.600],
  ["M9", 315.630, 460.600],
  ["M9", 315.630, 464.600],
  ["M9", 315.630, 468.600],
  ["M9", 315.630, 472.600],
  ["M9", 310.230, 460.600],
  ["M9", 310.230, 464.600],
  ["M9", 310.230, 468.600],
  ["M9", 310.230, 472.600],
  ["M9", 304.830, 460.600],
  ["M9", 304.830, 464.600],
  ["M9", 304.830, 468.600],
  ["M9", 304.830, 472.600],
  ["M9", 412.830, 460.600],
  ["M9", 412.830, 464.600],
  ["M9", 412.830, 468.600],
  ["M9", 412.830, 472.600],
  ["M9", 407.430, 460.600],
  ["M9", 407.430, 464.600],
  ["M9", 407.430, 468.600],
  ["M9", 407.430, 472.600],
  ["M9", 402.030, 460.600],
  ["M9", 402.030, 464.600],
  ["M9", 402.030, 468.600],
  ["M9", 402.030, 472.600],
  ["M9", 61.830, 510.600],
  ["M9", 61.830, 514.600],
  ["M9", 61.830, 518.600],
  ["M9", 61.830, 522.600],
  ["M9", 56.430, 510.600],
  ["M9", 56.430, 514.600],
  ["M9", 56.430, 518.600],
  ["M9", 56.430, 522.600],
  ["M9", 51.030, 510.600],
  ["M9", 51.030, 514.600],
  ["M9", 51.030, 518.600],
  ["M9", 51.030, 522.600],
  ["M9", 164.430, 510.600],
  ["M9", 164.430, 514.600],
  ["M9", 164.430, 518.600],
  ["M9", 164.430, 522.600],
  ["M9", 159.030, 510.600],
  ["M9", 159.030, 514.600],
  ["M9", 159.030, 518.600],
  ["M9", 159.030, 522.600],
  ["M9", 153.630, 510.600],
  ["M9", 153.630, 514.600],
  ["M9", 153.630, 518.600],
  ["M9", 153.630, 522.600],
  ["M9", 261.630, 510.600],
  ["M9", 261.630, 514.600],
  ["M9", 261.630, 518.600],
  ["M9", 261.630, 522.600],
  ["M9", 256.230, 510.600],
  ["M9", 256.230, 514.600],
  ["M9", 256.230, 518.600],
  ["M9", 256.230, 522.600],
  ["M9", 250.830, 510.600],
  ["M9", 250.830, 514.600],
  ["M9", 250.830, 518.600],
  ["M9", 250.830, 522.600],
  ["M9", 364.230, 510.600],
  ["M9", 364.230, 514.600],
  ["M9", 364.230, 518.600],
  ["M9", 364.230, 522.600],
  ["M9", 358.830, 510.600],
  ["M9", 358.830, 514.600],
  ["M9", 358.830, 518.600],
  ["M9", 358.830, 522.600],
  ["M9", 353.430, 510.600],
  ["M9", 353.430, 514.600],
  ["M9", 353.430, 518.600],
  ["M9", 353.430, 522.600],
  ["M9", 13.230, 560.600],
  ["M9", 13.230, 564.600],
  ["M9", 13.230, 568.600],
  ["M9", 13.230, 572.600],
  ["M9", 7.830, 560.600],
  ["M9", 7.830, 564.600],
  ["M9", 7.830, 568.600],
  ["M9", 7.830, 572.600],
  ["M9", 2.430, 560.600],
  ["M9", 2.430, 564.600],
  ["M9", 2.430, 568.600],
  ["M9", 2.430, 572.600],
  ["M9", 115.830, 560.600],
  ["M9", 115.830, 564.600],
  ["M9", 115.830, 568.600],
  ["M9", 115.830, 572.600],
  ["M9", 110.430, 560.600],
  ["M9", 110.430, 564.600],
  ["M9", 110.430, 568.600],
  ["M9", 110.430, 572.600],
  ["M9", 105.030, 560.600],
  ["M9", 105.030, 564.600],
  ["M9", 105.030, 568.600],
  ["M9", 105.030, 572.600],
  ["M9", 213.030, 560.600],
  ["M9", 213.030, 564.600],
  ["M9", 213.030, 568.600],
  ["M9", 213.030, 572.600],
  ["M9", 207.630, 560.600],
  ["M9", 207.630, 564.600],
  ["M9", 207.630, 568.600],
  ["M9", 207.630, 572.600],
  ["M9", 202.230, 560.600],
  ["M9", 202.230, 564.600],
  ["M9", 202.230, 568.600],
  ["M9", 202.230, 572.600],
  ["M9", 315.630, 560.600],
  ["M9", 315.630, 564.600],
  ["M9", 315.630, 568.600],
  ["M9", 315.630, 572.600],
  ["M9", 310.230, 560.600],
  ["M9", 310.230, 564.600],
  ["M9", 310.230, 568.600],
  ["M9", 310.230, 572.600],
  ["M9", 304.830, 560.600],
  ["M9", 304.830, 564.600],
  ["M9", 304.830, 568.600],
  ["M9", 304.830, 572.600],
  ["M9", 412.830, 560.600],
  ["M9", 412.830, 564.600],
  ["M9", 412.830, 568.600],
  ["M9", 412.830, 572.600],
  ["M9", 407.430, 560.600],
  ["M9", 407.430, 564.600],
  ["M9", 407.430, 568.600],
  ["M9", 407.430, 572.600],
  ["M9", 402.030, 560.600],
  ["M9", 402.030, 564.600],
  ["M9", 402.030, 568.600],
  ["M9", 402.030, 572.600]
]
