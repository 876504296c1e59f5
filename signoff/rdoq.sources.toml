# ============================================================================
# rdoq.sources.toml : feed points, written by scripts/feed_points.py
# ============================================================================

[power]
sources.VDD = [
  ["M7", 4.168, 5.400],
  ["M7", 4.168, 27.000],
  ["M7", 4.168, 48.600],
  ["M7", 4.168, 70.200],
  ["M7", 4.168, 91.800],
  ["M7", 9.568, 5.400],
  ["M7", 9.568, 27.000],
  ["M7", 9.568, 48.600],
  ["M7", 9.568, 70.200],
  ["M7", 9.568, 91.800],
  ["M7", 14.968, 5.400],
  ["M7", 14.968, 27.000],
  ["M7", 14.968, 48.600],
  ["M7", 14.968, 70.200],
  ["M7", 14.968, 91.800],
  ["M7", 20.368, 5.400],
  ["M7", 20.368, 27.000],
  ["M7", 20.368, 48.600],
  ["M7", 20.368, 70.200],
  ["M7", 20.368, 91.800],
  ["M7", 25.768, 5.400],
  ["M7", 25.768, 27.000],
  ["M7", 25.768, 48.600],
  ["M7", 25.768, 70.200],
  ["M7", 25.768, 91.800],
  ["M7", 31.168, 5.400],
  ["M7", 31.168, 27.000],
  ["M7", 31.168, 48.600],
  ["M7", 31.168, 70.200],
  ["M7", 31.168, 91.800],
  ["M7", 36.568, 5.400],
  ["M7", 36.568, 27.000],
  ["M7", 36.568, 48.600],
  ["M7", 36.568, 70.200],
  ["M7", 36.568, 91.800],
  ["M7", 41.968, 5.400],
  ["M7", 41.968, 27.000],
  ["M7", 41.968, 48.600],
  ["M7", 41.968, 70.200],
  ["M7", 41.968, 91.800],
  ["M7", 47.368, 5.400],
  ["M7", 47.368, 27.000],
  ["M7", 47.368, 48.600],
  ["M7", 47.368, 70.200],
  ["M7", 47.368, 91.800],
  ["M7", 52.768, 5.400],
  ["M7", 52.768, 27.000],
  ["M7", 52.768, 48.600],
  ["M7", 52.768, 70.200],
  ["M7", 52.768, 91.800],
  ["M7", 58.168, 5.400],
  ["M7", 58.168, 27.000],
  ["M7", 58.168, 48.600],
  ["M7", 58.168, 70.200],
  ["M7", 58.168, 91.800],
  ["M7", 63.568, 5.400],
  ["M7", 63.568, 27.000],
  ["M7", 63.568, 48.600],
  ["M7", 63.568, 70.200],
  ["M7", 63.568, 91.800],
  ["M7", 68.968, 5.400],
  ["M7", 68.968, 27.000],
  ["M7", 68.968, 48.600],
  ["M7", 68.968, 70.200],
  ["M7", 68.968, 91.800],
  ["M7", 74.368, 5.400],
  ["M7", 74.368, 27.000],
  ["M7", 74.368, 48.600],
  ["M7", 74.368, 70.200],
  ["M7", 74.368, 91.800],
  ["M7", 79.768, 5.400],
  ["M7", 79.768, 27.000],
  ["M7", 79.768, 48.600],
  ["M7", 79.768, 70.200],
  ["M7", 79.768, 91.800],
  ["M7", 85.168, 5.400],
  ["M7", 85.168, 27.000],
  ["M7", 85.168, 48.600],
  ["M7", 85.168, 70.200],
  ["M7", 85.168, 91.800],
  ["M7", 90.568, 5.400],
  ["M7", 90.568, 27.000],
  ["M7", 90.568, 48.600],
  ["M7", 90.568, 70.200],
  ["M7", 90.568, 91.800],
  ["M7", 95.968, 5.400],
  ["M7", 95.968, 27.000],
  ["M7", 95.968, 48.600],
  ["M7", 95.968, 70.200],
  ["M7", 95.968, 91.800],
  ["M7", 101.368, 5.400],
  ["M7", 101.368, 27.000],
  ["M7", 101.368, 48.600],
  ["M7", 101.368, 70.200],
  ["M7", 101.368, 91.800],
  ["M7", 106.768, 5.400],
  ["M7", 106.768, 27.000],
  ["M7", 106.768, 48.600],
  ["M7", 106.768, 70.200],
  ["M7", 106.768, 91.800],
  ["M7", 112.168, 5.400],
  ["M7", 112.168, 27.000],
  ["M7", 112.168, 48.600],
  ["M7", 112.168, 70.200],
  ["M7", 112.168, 91.800],
  ["M7", 117.568, 5.400],
  ["M7", 117.568, 27.000],
  ["M7", 117.568, 48.600],
  ["M7", 117.568, 70.200],
  ["M7", 117.568, 91.800],
  ["M7", 122.968, 5.400],
  ["M7", 122.968, 27.000],
  ["M7", 122.968, 48.600],
  ["M7", 122.968, 70.200],
  ["M7", 122.968, 91.800],
  ["M7", 128.368, 5.400],
  ["M7", 128.368, 27.000],
  ["M7", 128.368, 48.600],
  ["M7", 128.368, 70.200],
  ["M7", 128.368, 91.800],
  ["M7", 133.768, 5.400],
  ["M7", 133.768, 27.000],
  ["M7", 133.768, 48.600],
  ["M7", 133.768, 70.200],
  ["M7", 133.768, 91.800],
  ["M7", 139.168, 5.400],
  ["M7", 139.168, 27.000],
  ["M7", 139.168, 48.600],
  ["M7", 139.168, 70.200],
  ["M7", 139.168, 91.800],
  ["M7", 144.568, 5.400],
  ["M7", 144.568, 27.000],
  ["M7", 144.568, 48.600],
  ["M7", 144.568, 70.200],
  ["M7", 144.568, 91.800],
  ["M7", 149.968, 5.400],
  ["M7", 149.968, 27.000],
  ["M7", 149.968, 48.600],
  ["M7", 149.968, 70.200],
  ["M7", 149.968, 91.800],
  ["M7", 155.368, 5.400],
  ["M7", 155.368, 27.000],
  ["M7", 155.368, 48.600],
  ["M7", 155.368, 70.200],
  ["M7", 155.368, 91.800],
  ["M7", 160.768, 5.400],
  ["M7", 160.768, 27.000],
  ["M7", 160.768, 48.600],
  ["M7", 160.768, 70.200],
  ["M7", 160.768, 91.800],
  ["M7", 166.168, 5.400],
  ["M7", 166.168, 27.000],
  ["M7", 166.168, 48.600],
  ["M7", 166.168, 70.200],
  ["M7", 166.168, 91.800],
  ["M7", 171.568, 5.400],
  ["M7", 171.568, 27.000],
  ["M7", 171.568, 48.600],
  ["M7", 171.568, 70.200],
  ["M7", 171.568, 91.800],
  ["M7", 176.968, 5.400],
  ["M7", 176.968, 27.000],
  ["M7", 176.968, 48.600],
  ["M7", 176.968, 70.200],
  ["M7", 176.968, 91.800],
  ["M7", 182.368, 5.400],
  ["M7", 182.368, 27.000],
  ["M7", 182.368, 48.600],
  ["M7", 182.368, 70.200],
  ["M7", 182.368, 91.800],
  ["M7", 187.768, 5.400],
  ["M7", 187.768, 27.000],
  ["M7", 187.768, 48.600],
  ["M7", 187.768, 70.200],
  ["M7", 187.768, 91.800],
  ["M7", 193.168, 5.400],
  ["M7", 193.168, 27.000],
  ["M7", 193.168, 48.600],
  ["M7", 193.168, 70.200],
  ["M7", 193.168, 91.800],
  ["M7", 198.568, 5.400],
  ["M7", 198.568, 27.000],
  ["M7", 198.568, 48.600],
  ["M7", 198.568, 70.200],
  ["M7", 198.568, 91.800],
  ["M7", 203.968, 5.400],
  ["M7", 203.968, 27.000],
  ["M7", 203.968, 48.600],
  ["M7", 203.968, 70.200],
  ["M7", 203.968, 91.800],
  ["M7", 209.368, 5.400],
  ["M7", 209.368, 27.000],
  ["M7", 209.368, 48.600],
  ["M7", 209.368, 70.200],
  ["M7", 209.368, 91.800],
  ["M7", 214.768, 5.400],
  ["M7", 214.768, 27.000],
  ["M7", 214.768, 48.600],
  ["M7", 214.768, 70.200],
  ["M7", 214.768, 91.800],
  ["M7", 220.168, 5.400],
  ["M7", 220.168, 27.000],
  ["M7", 220.168, 48.600],
  ["M7", 220.168, 70.200],
  ["M7", 220.168, 91.800],
  ["M7", 225.568, 5.400],
  ["M7", 225.568, 27.000],
  ["M7", 225.568, 48.600],
  ["M7", 225.568, 70.200],
  ["M7", 225.568, 91.800],
  ["M7", 230.968, 5.400],
  ["M7", 230.968, 27.000],
  ["M7", 230.968, 48.600],
  ["M7", 230.968, 70.200],
  ["M7", 230.968, 91.800],
  ["M7", 236.368, 5.400],
  ["M7", 236.368, 27.000],
  ["M7", 236.368, 48.600],
  ["M7", 236.368, 70.200],
  ["M7", 236.368, 91.800],
  ["M7", 241.768, 5.400],
  ["M7", 241.768, 27.000],
  ["M7", 241.768, 48.600],
  ["M7", 241.768, 70.200],
  ["M7", 241.768, 91.800],
  ["M7", 247.168, 5.400],
  ["M7", 247.168, 27.000],
  ["M7", 247.168, 48.600],
  ["M7", 247.168, 70.200],
  ["M7", 247.168, 91.800],
  ["M7", 252.568, 5.400],
  ["M7", 252.568, 27.000],
  ["M7", 252.568, 48.600],
  ["M7", 252.568, 70.200],
  ["M7", 252.568, 91.800],
  ["M7", 257.968, 5.400],
  ["M7", 257.968, 27.000],
  ["M7", 257.968, 48.600],
  ["M7", 257.968, 70.200],
  ["M7", 257.968, 91.800],
  ["M7", 263.368, 5.400],
  ["M7", 263.368, 27.000],
  ["M7", 263.368, 48.600],
  ["M7", 263.368, 70.200],
  ["M7", 263.368, 91.800],
  ["M7", 268.768, 5.400],
  ["M7", 268.768, 27.000],
  ["M7", 268.768, 48.600],
  ["M7", 268.768, 70.200],
  ["M7", 268.768, 91.800],
  ["M7", 274.168, 5.400],
  ["M7", 274.168, 27.000],
  ["M7", 274.168, 48.600],
  ["M7", 274.168, 70.200],
  ["M7", 274.168, 91.800],
  ["M7", 279.568, 5.400],
  ["M7", 279.568, 27.000],
  ["M7", 279.568, 48.600],
  ["M7", 279.568, 70.200],
  ["M7", 279.568, 91.800],
  ["M7", 284.968, 5.400],
  ["M7", 284.968, 27.000],
  ["M7", 284.968, 48.600],
  ["M7", 284.968, 70.200],
  ["M7", 284.968, 91.800],
  ["M7", 290.368, 5.400],
  ["M7", 290.368, 27.000],
  ["M7", 290.368, 48.600],
  ["M7", 290.368, 70.200],
  ["M7", 290.368, 91.800],
  ["M7", 295.768, 5.400],
  ["M7", 295.768, 27.000],
  ["M7", 295.768, 48.600],
  ["M7", 295.768, 70.200],
  ["M7", 295.768, 91.800],
  ["M7", 301.168, 5.400],
  ["M7", 301.168, 27.000],
  ["M7", 301.168, 48.600],
  ["M7", 301.168, 70.200],
  ["M7", 301.168, 91.800],
  ["M7", 306.568, 5.400],
  ["M7", 306.568, 27.000],
  ["M7", 306.568, 48.600],
  ["M7", 306.568, 70.200],
  ["M7", 306.568, 91.800],
  ["M7", 311.968, 5.400],
  ["M7", 311.968, 27.000],
  ["M7", 311.968, 48.600],
  ["M7", 311.968, 70.200],
  ["M7", 311.968, 91.800],
  ["M7", 317.368, 5.400],
  ["M7", 317.368, 27.000],
  ["M7", 317.368, 48.600],
  ["M7", 317.368, 70.200],
  ["M7", 317.368, 91.800],
  ["M7", 322.768, 5.400],
  ["M7", 322.768, 27.000],
  ["M7", 322.768, 48.600],
  ["M7", 322.768, 70.200],
  ["M7", 322.768, 91.800],
  ["M7", 328.168, 5.400],
  ["M7", 328.168, 27.000],
  ["M7", 328.168, 48.600],
  ["M7", 328.168, 70.200],
  ["M7", 328.168, 91.800],
  ["M7", 333.568, 5.400],
  ["M7", 333.568, 27.000],
  ["M7", 333.568, 48.600],
  ["M7", 333.568, 70.200],
  ["M7", 333.568, 91.800],
  ["M7", 338.968, 5.400],
  ["M7", 338.968, 27.000],
  ["M7", 338.968, 48.600],
  ["M7", 338.968, 70.200],
  ["M7", 338.968, 91.800],
  ["M7", 344.368, 5.400],
  ["M7", 344.368, 27.000],
  ["M7", 344.368, 48.600],
  ["M7", 344.368, 70.200],
  ["M7", 344.368, 91.800],
  ["M7", 349.768, 5.400],
  ["M7", 349.768, 27.000],
  ["M7", 349.768, 48.600],
  ["M7", 349.768, 70.200],
  ["M7", 349.768, 91.800],
  ["M7", 355.168, 5.400],
  ["M7", 355.168, 27.000],
  ["M7", 355.168, 48.600],
  ["M7", 355.168, 70.200],
  ["M7", 355.168, 91.800],
  ["M7", 360.568, 5.400],
  ["M7", 360.568, 27.000],
  ["M7", 360.568, 48.600],
  ["M7", 360.568, 70.200],
  ["M7", 360.568, 91.800],
  ["M7", 365.968, 5.400],
  ["M7", 365.968, 27.000],
  ["M7", 365.968, 48.600],
  ["M7", 365.968, 70.200],
  ["M7", 365.968, 91.800],
  ["M7", 371.368, 5.400],
  ["M7", 371.368, 27.000],
  ["M7", 371.368, 48.600],
  ["M7", 371.368, 70.200],
  ["M7", 371.368, 91.800],
  ["M7", 376.768, 5.400],
  ["M7", 376.768, 27.000],
  ["M7", 376.768, 48.600],
  ["M7", 376.768, 70.200],
  ["M7", 376.768, 91.800],
  ["M7", 382.168, 5.400],
  ["M7", 382.168, 27.000],
  ["M7", 382.168, 48.600],
  ["M7", 382.168, 70.200],
  ["M7", 382.168, 91.800],
  ["M7", 387.568, 5.400],
  ["M7", 387.568, 27.000],
  ["M7", 387.568, 48.600],
  ["M7", 387.568, 70.200],
  ["M7", 387.568, 91.800],
  ["M7", 392.968, 5.400],
  ["M7", 392.968, 27.000],
  ["M7", 392.968, 48.600],
  ["M7", 392.968, 70.200],
  ["M7", 392.968, 91.800],
  ["M7", 398.368, 5.400],
  ["M7", 398.368, 27.000],
  ["M7", 398.368, 48.600],
  ["M7", 398.368, 70.200],
  ["M7", 398.368, 91.800],
  ["M7", 403.768, 5.400],
  ["M7", 403.768, 27.000],
  ["M7", 403.768, 48.600],
  ["M7", 403.768, 70.200],
  ["M7", 403.768, 91.800],
  ["M7", 409.168, 5.400],
  ["M7", 409.168, 27.000],
  ["M7", 409.168, 48.600],
  ["M7", 409.168, 70.200],
  ["M7", 409.168, 91.800],
  ["M7", 414.568, 5.400],
  ["M7", 414.568, 27.000],
  ["M7", 414.568, 48.600],
  ["M7", 414.568, 70.200],
  ["M7", 414.568, 91.800],
  ["M7", 419.968, 5.400],
  ["M7", 419.968, 27.000],
  ["M7", 419.968, 48.600],
  ["M7", 419.968, 70.200],
  ["M7", 419.968, 91.800],
  ["M7", 425.368, 5.400],
  ["M7", 425.368, 27.000],
  ["M7", 425.368, 48.600],
  ["M7", 425.368, 70.200],
  ["M7", 425.368, 91.800],
  ["M7", 430.768, 5.400],
  ["M7", 430.768, 27.000],
  ["M7", 430.768, 48.600],
  ["M7", 430.768, 70.200],
  ["M7", 430.768, 91.800],
  ["M7", 436.168, 5.400],
  ["M7", 436.168, 27.000],
  ["M7", 436.168, 48.600],
  ["M7", 436.168, 70.200],
  ["M7", 436.168, 91.800],
  ["M7", 441.568, 5.400],
  ["M7", 441.568, 27.000],
  ["M7", 441.568, 48.600],
  ["M7", 441.568, 70.200],
  ["M7", 441.568, 91.800],
  ["M7", 446.968, 5.400],
  ["M7", 446.968, 27.000],
  ["M7", 446.968, 48.600],
  ["M7", 446.968, 70.200],
  ["M7", 446.968, 91.800],
  ["M7", 452.368, 5.400],
  ["M7", 452.368, 27.000],
  ["M7", 452.368, 48.600],
  ["M7", 452.368, 70.200],
  ["M7", 452.368, 91.800],
  ["M7", 457.768, 5.400],
  ["M7", 457.768, 27.000],
  ["M7", 457.768, 48.600],
  ["M7", 457.768, 70.200],
  ["M7", 457.768, 91.800],
  ["M7", 463.168, 5.400],
  ["M7", 463.168, 27.000],
  ["M7", 463.168, 48.600],
  ["M7", 463.168, 70.200],
  ["M7", 463.168, 91.800],
  ["M7", 468.568, 5.400],
  ["M7", 468.568, 27.000],
  ["M7", 468.568, 48.600],
  ["M7", 468.568, 70.200],
  ["M7", 468.568, 91.800],
  ["M7", 473.968, 5.400],
  ["M7", 473.968, 27.000],
  ["M7", 473.968, 48.600],
  ["M7", 473.968, 70.200],
  ["M7", 473.968, 91.800],
  ["M7", 479.368, 5.400],
  ["M7", 479.368, 27.000],
  ["M7", 479.368, 48.600],
  ["M7", 479.368, 70.200],
  ["M7", 479.368, 91.800],
  ["M7", 484.768, 5.400],
  ["M7", 484.768, 27.000],
  ["M7", 484.768, 48.600],
  ["M7", 484.768, 70.200],
  ["M7", 484.768, 91.800],
  ["M7", 490.168, 5.400],
  ["M7", 490.168, 27.000],
  ["M7", 490.168, 48.600],
  ["M7", 490.168, 70.200],
  ["M7", 490.168, 91.800],
  ["M7", 495.568, 5.400],
  ["M7", 495.568, 27.000],
  ["M7", 495.568, 48.600],
  ["M7", 495.568, 70.200],
  ["M7", 495.568, 91.800],
  ["M7", 500.968, 5.400],
  ["M7", 500.968, 27.000],
  ["M7", 500.968, 48.600],
  ["M7", 500.968, 70.200],
  ["M7", 500.968, 91.800],
  ["M7", 506.368, 5.400],
  ["M7", 506.368, 27.000],
  ["M7", 506.368, 48.600],
  ["M7", 506.368, 70.200],
  ["M7", 506.368, 91.800],
  ["M7", 511.768, 5.400],
  ["M7", 511.768, 27.000],
  ["M7", 511.768, 48.600],
  ["M7", 511.768, 70.200],
  ["M7", 511.768, 91.800],
]
sources.VSS = [
  ["M7", 3.080, 16.200],
  ["M7", 3.080, 37.800],
  ["M7", 3.080, 59.400],
  ["M7", 3.080, 81.000],
  ["M7", 3.080, 102.600],
  ["M7", 8.480, 16.200],
  ["M7", 8.480, 37.800],
  ["M7", 8.480, 59.400],
  ["M7", 8.480, 81.000],
  ["M7", 8.480, 102.600],
  ["M7", 13.880, 16.200],
  ["M7", 13.880, 37.800],
  ["M7", 13.880, 59.400],
  ["M7", 13.880, 81.000],
  ["M7", 13.880, 102.600],
  ["M7", 19.280, 16.200],
  ["M7", 19.280, 37.800],
  ["M7", 19.280, 59.400],
  ["M7", 19.280, 81.000],
  ["M7", 19.280, 102.600],
  ["M7", 24.680, 16.200],
  ["M7", 24.680, 37.800],
  ["M7", 24.680, 59.400],
  ["M7", 24.680, 81.000],
  ["M7", 24.680, 102.600],
  ["M7", 30.080, 16.200],
  ["M7", 30.080, 37.800],
  ["M7", 30.080, 59.400],
  ["M7", 30.080, 81.000],
  ["M7", 30.080, 102.600],
  ["M7", 35.480, 16.200],
  ["M7", 35.480, 37.800],
  ["M7", 35.480, 59.400],
  ["M7", 35.480, 81.000],
  ["M7", 35.480, 102.600],
  ["M7", 40.880, 16.200],
  ["M7", 40.880, 37.800],
  ["M7", 40.880, 59.400],
  ["M7", 40.880, 81.000],
  ["M7", 40.880, 102.600],
  ["M7", 46.280, 16.200],
  ["M7", 46.280, 37.800],
  ["M7", 46.280, 59.400],
  ["M7", 46.280, 81.000],
  ["M7", 46.280, 102.600],
  ["M7", 51.680, 16.200],
  ["M7", 51.680, 37.800],
  ["M7", 51.680, 59.400],
  ["M7", 51.680, 81.000],
  ["M7", 51.680, 102.600],
  ["M7", 57.080, 16.200],
  ["M7", 57.080, 37.800],
  ["M7", 57.080, 59.400],
  ["M7", 57.080, 81.000],
  ["M7", 57.080, 102.600],
  ["M7", 62.480, 16.200],
  ["M7", 62.480, 37.800],
  ["M7", 62.480, 59.400],
  ["M7", 62.480, 81.000],
  ["M7", 62.480, 102.600],
  ["M7", 67.880, 16.200],
  ["M7", 67.880, 37.800],
  ["M7", 67.880, 59.400],
  ["M7", 67.880, 81.000],
  ["M7", 67.880, 102.600],
  ["M7", 73.280, 16.200],
  ["M7", 73.280, 37.800],
  ["M7", 73.280, 59.400],
  ["M7", 73.280, 81.000],
  ["M7", 73.280, 102.600],
  ["M7", 78.680, 16.200],
  ["M7", 78.680, 37.800],
  ["M7", 78.680, 59.400],
  ["M7", 78.680, 81.000],
  ["M7", 78.680, 102.600],
  ["M7", 84.080, 16.200],
  ["M7", 84.080, 37.800],
  ["M7", 84.080, 59.400],
  ["M7", 84.080, 81.000],
  ["M7", 84.080, 102.600],
  ["M7", 89.480, 16.200],
  ["M7", 89.480, 37.800],
  ["M7", 89.480, 59.400],
  ["M7", 89.480, 81.000],
  ["M7", 89.480, 102.600],
  ["M7", 94.880, 16.200],
  ["M7", 94.880, 37.800],
  ["M7", 94.880, 59.400],
  ["M7", 94.880, 81.000],
  ["M7", 94.880, 102.600],
  ["M7", 100.280, 16.200],
  ["M7", 100.280, 37.800],
  ["M7", 100.280, 59.400],
  ["M7", 100.280, 81.000],
  ["M7", 100.280, 102.600],
  ["M7", 105.680, 16.200],
  ["M7", 105.680, 37.800],
  ["M7", 105.680, 59.400],
  ["M7", 105.680, 81.000],
  ["M7", 105.680, 102.600],
  ["M7", 111.080, 16.200],
  ["M7", 111.080, 37.800],
  ["M7", 111.080, 59.400],
  ["M7", 111.080, 81.000],
  ["M7", 111.080, 102.600],
  ["M7", 116.480, 16.200],
  ["M7", 116.480, 37.800],
  ["M7", 116.480, 59.400],
  ["M7", 116.480, 81.000],
  ["M7", 116.480, 102.600],
  ["M7", 121.880, 16.200],
  ["M7", 121.880, 37.800],
  ["M7", 121.880, 59.400],
  ["M7", 121.880, 81.000],
  ["M7", 121.880, 102.600],
  ["M7", 127.280, 16.200],
  ["M7", 127.280, 37.800],
  ["M7", 127.280, 59.400],
  ["M7", 127.280, 81.000],
  ["M7", 127.280, 102.600],
  ["M7", 132.680, 16.200],
  ["M7", 132.680, 37.800],
  ["M7", 132.680, 59.400],
  ["M7", 132.680, 81.000],
  ["M7", 132.680, 102.600],
  ["M7", 138.080, 16.200],
  ["M7", 138.080, 37.800],
  ["M7", 138.080, 59.400],
  ["M7", 138.080, 81.000],
  ["M7", 138.080, 102.600],
  ["M7", 143.480, 16.200],
  ["M7", 143.480, 37.800],
  ["M7", 143.480, 59.400],
  ["M7", 143.480, 81.000],
  ["M7", 143.480, 102.600],
  ["M7", 148.880, 16.200],
  ["M7", 148.880, 37.800],
  ["M7", 148.880, 59.400],
  ["M7", 148.880, 81.000],
  ["M7", 148.880, 102.600],
  ["M7", 154.280, 16.200],
  ["M7", 154.280, 37.800],
  ["M7", 154.280, 59.400],
  ["M7", 154.280, 81.000],
  ["M7", 154.280, 102.600],
  ["M7", 159.680, 16.200],
  ["M7", 159.680, 37.800],
  ["M7", 159.680, 59.400],
  ["M7", 159.680, 81.000],
  ["M7", 159.680, 102.600],
  ["M7", 165.080, 16.200],
  ["M7", 165.080, 37.800],
  ["M7", 165.080, 59.400],
  ["M7", 165.080, 81.000],
  ["M7", 165.080, 102.600],
  ["M7", 170.480, 16.200],
  ["M7", 170.480, 37.800],
  ["M7", 170.480, 59.400],
  ["M7", 170.480, 81.000],
  ["M7", 170.480, 102.600],
  ["M7", 175.880, 16.200],
  ["M7", 175.880, 37.800],
  ["M7", 175.880, 59.400],
  ["M7", 175.880, 81.000],
  ["M7", 175.880, 102.600],
  ["M7", 181.280, 16.200],
  ["M7", 181.280, 37.800],
  ["M7", 181.280, 59.400],
  ["M7", 181.280, 81.000],
  ["M7", 181.280, 102.600],
  ["M7", 186.680, 16.200],
  ["M7", 186.680, 37.800],
  ["M7", 186.680, 59.400],
  ["M7", 186.680, 81.000],
  ["M7", 186.680, 102.600],
  ["M7", 192.080, 16.200],
  ["M7", 192.080, 37.800],
  ["M7", 192.080, 59.400],
  ["M7", 192.080, 81.000],
  ["M7", 192.080, 102.600],
  ["M7", 197.480, 16.200],
  ["M7", 197.480, 37.800],
  ["M7", 197.480, 59.400],
  ["M7", 197.480, 81.000],
  ["M7", 197.480, 102.600],
  ["M7", 202.880, 16.200],
  ["M7", 202.880, 37.800],
  ["M7", 202.880, 59.400],
  ["M7", 202.880, 81.000],
  ["M7", 202.880, 102.600],
  ["M7", 208.280, 16.200],
  ["M7", 208.280, 37.800],
  ["M7", 208.280, 59.400],
  ["M7", 208.280, 81.000],
  ["M7", 208.280, 102.600],
  ["M7", 213.680, 16.200],
  ["M7", 213.680, 37.800],
  ["M7", 213.680, 59.400],
  ["M7", 213.680, 81.000],
  ["M7", 213.680, 102.600],
  ["M7", 219.080, 16.200],
  ["M7", 219.080, 37.800],
  ["M7", 219.080, 59.400],
  ["M7", 219.080, 81.000],
  ["M7", 219.080, 102.600],
  ["M7", 224.480, 16.200],
  ["M7", 224.480, 37.800],
  ["M7", 224.480, 59.400],
  ["M7", 224.480, 81.000],
  ["M7", 224.480, 102.600],
  ["M7", 229.880, 16.200],
  ["M7", 229.880, 37.800],
  ["M7", 229.880, 59.400],
  ["M7", 229.880, 81.000],
  ["M7", 229.880, 102.600],
  ["M7", 235.280, 16.200],
  ["M7", 235.280, 37.800],
  ["M7", 235.280, 59.400],
  ["M7", 235.280, 81.000],
  ["M7", 235.280, 102.600],
  ["M7", 240.680, 16.200],
  ["M7", 240.680, 37.800],
  ["M7", 240.680, 59.400],
  ["M7", 240.680, 81.000],
  ["M7", 240.680, 102.600],
  ["M7", 246.080, 16.200],
  ["M7", 246.080, 37.800],
  ["M7", 246.080, 59.400],
  ["M7", 246.080, 81.000],
  ["M7", 246.080, 102.600],
  ["M7", 251.480, 16.200],
  ["M7", 251.480, 37.800],
  ["M7", 251.480, 59.400],
  ["M7", 251.480, 81.000],
  ["M7", 251.480, 102.600],
  ["M7", 256.880, 16.200],
  ["M7", 256.880, 37.800],
  ["M7", 256.880, 59.400],
  ["M7", 256.880, 81.000],
  ["M7", 256.880, 102.600],
  ["M7", 262.280, 16.200],
  ["M7", 262.280, 37.800],
  ["M7", 262.280, 59.400],
  ["M7", 262.280, 81.000],
  ["M7", 262.280, 102.600],
  ["M7", 267.680, 16.200],
  ["M7", 267.680, 37.800],
  ["M7", 267.680, 59.400],
  ["M7", 267.680, 81.000],
  ["M7", 267.680, 102.600],
  ["M7", 273.080, 16.200],
  ["M7", 273.080, 37.800],
  ["M7", 273.080, 59.400],
  ["M7", 273.080, 81.000],
  ["M7", 273.080, 102.600],
  ["M7", 278.480, 16.200],
  ["M7", 278.480, 37.800],
  ["M7", 278.480, 59.400],
  ["M7", 278.480, 81.000],
  ["M7", 278.480, 102.600],
  ["M7", 283.880, 16.200],
  ["M7", 283.880, 37.800],
  ["M7", 283.880, 59.400],
  ["M7", 283.880, 81.000],
  ["M7", 283.880, 102.600],
  ["M7", 289.280, 16.200],
  ["M7", 289.280, 37.800],
  ["M7", 289.280, 59.400],
  ["M7", 289.280, 81.000],
  ["M7", 289.280, 102.600],
  ["M7", 294.680, 16.200],
  ["M7", 294.680, 37.800],
  ["M7", 294.680, 59.400],
  ["M7", 294.680, 81.000],
  ["M7", 294.680, 102.600],
  ["M7", 300.080, 16.200],
  ["M7", 300.080, 37.800],
  ["M7", 300.080, 59.400],
  ["M7", 300.080, 81.000],
  ["M7", 300.080, 102.600],
  ["M7", 305.480, 16.200],
  ["M7", 305.480, 37.800],
  ["M7", 305.480, 59.400],
  ["M7", 305.480, 81.000],
  ["M7", 305.480, 102.600],
  ["M7", 310.880, 16.200],
  ["M7", 310.880, 37.800],
  ["M7", 310.880, 59.400],
  ["M7", 310.880, 81.000],
  ["M7", 310.880, 102.600],
  ["M7", 316.280, 16.200],
  ["M7", 316.280, 37.800],
  ["M7", 316.280, 59.400],
  ["M7", 316.280, 81.000],
  ["M7", 316.280, 102.600],
  ["M7", 321.680, 16.200],
  ["M7", 321.680, 37.800],
  ["M7", 321.680, 59.400],
  ["M7", 321.680, 81.000],
  ["M7", 321.680, 102.600],
  ["M7", 327.080, 16.200],
  ["M7", 327.080, 37.800],
  ["M7", 327.080, 59.400],
  ["M7", 327.080, 81.000],
  ["M7", 327.080, 102.600],
  ["M7", 332.480, 16.200],
  ["M7", 332.480, 37.800],
  ["M7", 332.480, 59.400],
  ["M7", 332.480, 81.000],
  ["M7", 332.480, 102.600],
  ["M7", 337.880, 16.200],
  ["M7", 337.880, 37.800],
  ["M7", 337.880, 59.400],
  ["M7", 337.880, 81.000],
  ["M7", 337.880, 102.600],
  ["M7", 343.280, 16.200],
  ["M7", 343.280, 37.800],
  ["M7", 343.280, 59.400],
  ["M7", 343.280, 81.000],
  ["M7", 343.280, 102.600],
  ["M7", 348.680, 16.200],
  ["M7", 348.680, 37.800],
  ["M7", 348.680, 59.400],
  ["M7", 348.680, 81.000],
  ["M7", 348.680, 102.600],
  ["M7", 354.080, 16.200],
  ["M7", 354.080, 37.800],
  ["M7", 354.080, 59.400],
  ["M7", 354.080, 81.000],
  ["M7", 354.080, 102.600],
  ["M7", 359.480, 16.200],
  ["M7", 359.480, 37.800],
  ["M7", 359.480, 59.400],
  ["M7", 359.480, 81.000],
  ["M7", 359.480, 102.600],
  ["M7", 364.880, 16.200],
  ["M7", 364.880, 37.800],
  ["M7", 364.880, 59.400],
  ["M7", 364.880, 81.000],
  ["M7", 364.880, 102.600],
  ["M7", 370.280, 16.200],
  ["M7", 370.280, 37.800],
  ["M7", 370.280, 59.400],
  ["M7", 370.280, 81.000],
  ["M7", 370.280, 102.600],
  ["M7", 375.680, 16.200],
  ["M7", 375.680, 37.800],
  ["M7", 375.680, 59.400],
  ["M7", 375.680, 81.000],
  ["M7", 375.680, 102.600],
  ["M7", 381.080, 16.200],
  ["M7", 381.080, 37.800],
  ["M7", 381.080, 59.400],
  ["M7", 381.080, 81.000],
  ["M7", 381.080, 102.600],
  ["M7", 386.480, 16.200],
  ["M7", 386.480, 37.800],
  ["M7", 386.480, 59.400],
  ["M7", 386.480, 81.000],
  ["M7", 386.480, 102.600],
  ["M7", 391.880, 16.200],
  ["M7", 391.880, 37.800],
  ["M7", 391.880, 59.400],
  ["M7", 391.880, 81.000],
  ["M7", 391.880, 102.600],
  ["M7", 397.280, 16.200],
  ["M7", 397.280, 37.800],
  ["M7", 397.280, 59.400],
  ["M7", 397.280, 81.000],
  ["M7", 397.280, 102.600],
  ["M7", 402.680, 16.200],
  ["M7", 402.680, 37.800],
  ["M7", 402.680, 59.400],
  ["M7", 402.680, 81.000],
  ["M7", 402.680, 102.600],
  ["M7", 408.080, 16.200],
  ["M7", 408.080, 37.800],
  ["M7", 408.080, 59.400],
  ["M7", 408.080, 81.000],
  ["M7", 408.080, 102.600],
  ["M7", 413.480, 16.200],
  ["M7", 413.480, 37.800],
  ["M7", 413.480, 59.400],
  ["M7", 413.480, 81.000],
  ["M7", 413.480, 102.600],
  ["M7", 418.880, 16.200],
  ["M7", 418.880, 37.800],
  ["M7", 418.880, 59.400],
  ["M7", 418.880, 81.000],
  ["M7", 418.880, 102.600],
  ["M7", 424.280, 16.200],
  ["M7", 424.280, 37.800],
  ["M7", 424.280, 59.400],
  ["M7", 424.280, 81.000],
  ["M7", 424.280, 102.600],
  ["M7", 429.680, 16.200],
  ["M7", 429.680, 37.800],
  ["M7", 429.680, 59.400],
  ["M7", 429.680, 81.000],
  ["M7", 429.680, 102.600],
  ["M7", 435.080, 16.200],
  ["M7", 435.080, 37.800],
  ["M7", 435.080, 59.400],
  ["M7", 435.080, 81.000],
  ["M7", 435.080, 102.600],
  ["M7", 440.480, 16.200],
  ["M7", 440.480, 37.800],
  ["M7", 440.480, 59.400],
  ["M7", 440.480, 81.000],
  ["M7", 440.480, 102.600],
  ["M7", 445.880, 16.200],
  ["M7", 445.880, 37.800],
  ["M7", 445.880, 59.400],
  ["M7", 445.880, 81.000],
  ["M7", 445.880, 102.600],
  ["M7", 451.280, 16.200],
  ["M7", 451.280, 37.800],
  ["M7", 451.280, 59.400],
  ["M7", 451.280, 81.000],
  ["M7", 451.280, 102.600],
  ["M7", 456.680, 16.200],
  ["M7", 456.680, 37.800],
  ["M7", 456.680, 59.400],
  ["M7", 456.680, 81.000],
  ["M7", 456.680, 102.600],
  ["M7", 462.080, 16.200],
  ["M7", 462.080, 37.800],
  ["M7", 462.080, 59.400],
  ["M7", 462.080, 81.000],
  ["M7", 462.080, 102.600],
  ["M7", 467.480, 16.200],
  ["M7", 467.480, 37.800],
  ["M7", 467.480, 59.400],
  ["M7", 467.480, 81.000],
  ["M7", 467.480, 102.600],
  ["M7", 472.880, 16.200],
  ["M7", 472.880, 37.800],
  ["M7", 472.880, 59.400],
  ["M7", 472.880, 81.000],
  ["M7", 472.880, 102.600],
  ["M7", 478.280, 16.200],
  ["M7", 478.280, 37.800],
  ["M7", 478.280, 59.400],
  ["M7", 478.280, 81.000],
  ["M7", 478.280, 102.600],
  ["M7", 483.680, 16.200],
  ["M7", 483.680, 37.800],
  ["M7", 483.680, 59.400],
  ["M7", 483.680, 81.000],
  ["M7", 483.680, 102.600],
  ["M7", 489.080, 16.200],
  ["M7", 489.080, 37.800],
  ["M7", 489.080, 59.400],
  ["M7", 489.080, 81.000],
  ["M7", 489.080, 102.600],
  ["M7", 494.480, 16.200],
  ["M7", 494.480, 37.800],
  ["M7", 494.480, 59.400],
  ["M7", 494.480, 81.000],
  ["M7", 494.480, 102.600],
  ["M7", 499.880, 16.200],
  ["M7", 499.880, 37.800],
  ["M7", 499.880, 59.400],
  ["M7", 499.880, 81.000],
  ["M7", 499.880, 102.600],
  ["M7", 505.280, 16.200],
  ["M7", 505.280, 37.800],
  ["M7", 505.280, 59.400],
  ["M7", 505.280, 81.000],
  ["M7", 505.280, 102.600],
  ["M7", 510.680, 16.200],
  ["M7", 510.680, 37.800],
  ["M7", 510.680, 59.400],
  ["M7", 510.680, 81.000],
  ["M7", 510.680, 102.600],
]
