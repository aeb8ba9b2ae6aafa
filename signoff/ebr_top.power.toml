# written by flow/ebr_top/power_sources.tcl (make top-power-sources) from the top's floorplan
[power]
sources.VDD = [["M7", 252.568, 260.000], ["M7", 252.568, 20.000], ["M7", 252.568, 60.000], ["M7", 252.568, 100.000], ["M7", 252.568, 140.000], ["M7", 263.368, 260.000], ["M7", 263.368, 20.000], ["M7", 263.368, 60.000], ["M7", 263.368, 100.000], ["M7", 263.368, 140.000], ["M7", 122.968, 260.000], ["M7", 122.968, 20.000], ["M7", 122.968, 60.000], ["M7", 122.968, 100.000], ["M7", 122.968, 140.000], ["M7", 1.488, 180.000], ["M7", 1.488, 220.000], ["M7", 1.488, 260.000], ["M7", 1.488, 20.000], ["M7", 1.488, 60.000], ["M7", 1.488, 100.000], ["M7", 533.368, 20.000], ["M7", 533.368, 60.000], ["M7", 533.368, 100.000], ["M7", 522.568, 20.000], ["M7", 522.568, 60.000], ["M7", 522.568, 100.000], ["M7", 511.768, 20.000], ["M7", 511.768, 60.000], ["M7", 511.768, 100.000], ["M7", 500.968, 20.000], ["M7", 500.968, 60.000], ["M7", 500.968, 100.000], ["M7", 490.168, 20.000], ["M7", 490.168, 60.000], ["M7", 490.168, 100.000], ["M7", 479.368, 20.000], ["M7", 479.368, 60.000], ["M7", 479.368, 100.000], ["M7", 468.568, 20.000], ["M7", 468.568, 60.000], ["M7", 468.568, 100.000], ["M7", 457.768, 20.000], ["M7", 457.768, 60.000], ["M7", 457.768, 100.000], ["M7", 446.968, 20.000], ["M7", 446.968, 60.000], ["M7", 446.968, 100.000], ["M7", 436.168, 20.000], ["M7", 436.168, 60.000], ["M7", 436.168, 100.000], ["M7", 425.368, 20.000], ["M7", 425.368, 60.000], ["M7", 425.368, 100.000], ["M7", 414.568, 20.000], ["M7", 414.568, 60.000], ["M7", 414.568, 100.000], ["M7", 403.768, 20.000], ["M7", 403.768, 60.000], ["M7", 403.768, 100.000], ["M7", 392.968, 20.000], ["M7", 392.968, 60.000], ["M7", 392.968, 100.000], ["M7", 382.168, 20.000], ["M7", 382.168, 60.000], ["M7", 382.168, 100.000], ["M7", 371.368, 20.000], ["M7", 371.368, 60.000], ["M7", 371.368, 100.000], ["M7", 360.568, 20.000], ["M7", 360.568, 60.000], ["M7", 360.568, 100.000], ["M7", 349.768, 20.000], ["M7", 349.768, 60.000], ["M7", 349.768, 100.000], ["M7", 338.968, 20.000], ["M7", 338.968, 60.000], ["M7", 338.968, 100.000], ["M7", 328.168, 20.000], ["M7", 328.168, 60.000], ["M7", 328.168, 100.000], ["M7", 317.368, 20.000], ["M7", 317.368, 60.000], ["M7", 317.368, 100.000], ["M7", 306.568, 20.000], ["M7", 306.568, 60.000], ["M7", 306.568, 100.000], ["M7", 295.768, 20.000], ["M7", 295.768, 60.000], ["M7", 295.768, 100.000], ["M7", 284.968, 20.000], ["M7", 284.968, 60.000], ["M7", 284.968, 100.000], ["M7", 274.168, 20.000], ["M7", 274.168, 60.000], ["M7", 274.168, 100.000], ["M7", 241.768, 20.000], ["M7", 241.768, 60.000], ["M7", 241.768, 100.000], ["M7", 241.768, 140.000], ["M7", 241.768, 180.000], ["M7", 241.768, 220.000], ["M7", 241.768, 260.000], ["M7", 230.968, 20.000], ["M7", 230.968, 60.000], ["M7", 230.968, 100.000], ["M7", 230.968, 140.000], ["M7", 230.968, 180.000], ["M7", 230.968, 220.000], ["M7", 230.968, 260.000], ["M7", 220.168, 20.000], ["M7", 220.168, 60.000], ["M7", 220.168, 100.000], ["M7", 220.168, 140.000], ["M7", 220.168, 180.000], ["M7", 220.168, 220.000], ["M7", 220.168, 260.000], ["M7", 209.368, 20.000], ["M7", 209.368, 60.000], ["M7", 209.368, 100.000], ["M7", 209.368, 140.000], ["M7", 209.368, 180.000], ["M7", 209.368, 220.000], ["M7", 209.368, 260.000], ["M7", 198.568, 20.000], ["M7", 198.568, 60.000], ["M7", 198.568, 100.000], ["M7", 198.568, 140.000], ["M7", 198.568, 180.000], ["M7", 198.568, 220.000], ["M7", 198.568, 260.000], ["M7", 187.768, 20.000], ["M7", 187.768, 60.000], ["M7", 187.768, 100.000], ["M7", 187.768, 140.000], ["M7", 187.768, 180.000], ["M7", 187.768, 220.000], ["M7", 187.768, 260.000], ["M7", 176.968, 20.000], ["M7", 176.968, 60.000], ["M7", 176.968, 100.000], ["M7", 176.968, 140.000], ["M7", 176.968, 180.000], ["M7", 176.968, 220.000], ["M7", 176.968, 260.000], ["M7", 166.168, 20.000], ["M7", 166.168, 60.000], ["M7", 166.168, 100.000], ["M7", 166.168, 140.000], ["M7", 166.168, 180.000], ["M7", 166.168, 220.000], ["M7", 166.168, 260.000], ["M7", 155.368, 20.000], ["M7", 155.368, 60.000], ["M7", 155.368, 100.000], ["M7", 155.368, 140.000], ["M7", 155.368, 180.000], ["M7", 155.368, 220.000], ["M7", 155.368, 260.000], ["M7", 144.568, 20.000], ["M7", 144.568, 60.000], ["M7", 144.568, 100.000], ["M7", 144.568, 140.000], ["M7", 144.568, 180.000], ["M7", 144.568, 220.000], ["M7", 144.568, 260.000], ["M7", 133.768, 20.000], ["M7", 133.768, 60.000], ["M7", 133.768, 100.000], ["M7", 133.768, 140.000], ["M7", 133.768, 180.000], ["M7", 133.768, 220.000], ["M7", 133.768, 260.000], ["M7", 112.168, 20.000], ["M7", 112.168, 60.000], ["M7", 112.168, 100.000], ["M7", 112.168, 140.000], ["M7", 112.168, 180.000], ["M7", 112.168, 220.000], ["M7", 112.168, 260.000], ["M7", 101.368, 20.000], ["M7", 101.368, 60.000], ["M7", 101.368, 100.000], ["M7", 101.368, 140.000], ["M7", 101.368, 180.000], ["M7", 101.368, 220.000], ["M7", 101.368, 260.000], ["M7", 90.568, 20.000], ["M7", 90.568, 60.000], ["M7", 90.568, 100.000], ["M7", 90.568, 140.000], ["M7", 90.568, 180.000], ["M7", 90.568, 220.000], ["M7", 90.568, 260.000], ["M7", 79.768, 20.000], ["M7", 79.768, 60.000], ["M7", 79.768, 100.000], ["M7", 79.768, 140.000], ["M7", 79.768, 180.000], ["M7", 79.768, 220.000], ["M7", 79.768, 260.000], ["M7", 68.968, 20.000], ["M7", 68.968, 60.000], ["M7", 68.968, 100.000], ["M7", 68.968, 140.000], ["M7", 68.968, 180.000], ["M7", 68.968, 220.000], ["M7", 68.968, 260.000], ["M7", 58.168, 20.000], ["M7", 58.168, 60.000], ["M7", 58.168, 100.000], ["M7", 58.168, 140.000], ["M7", 58.168, 180.000], ["M7", 58.168, 220.000], ["M7", 58.168, 260.000], ["M7", 47.368, 20.000], ["M7", 47.368, 60.000], ["M7", 47.368, 100.000], ["M7", 47.368, 140.000], ["M7", 47.368, 180.000], ["M7", 47.368, 220.000], ["M7", 47.368, 260.000], ["M7", 36.568, 20.000], ["M7", 36.568, 60.000], ["M7", 36.568, 100.000], ["M7", 36.568, 140.000], ["M7", 36.568, 180.000], ["M7", 36.568, 220.000], ["M7", 36.568, 260.000], ["M7", 25.768, 20.000], ["M7", 25.768, 60.000], ["M7", 25.768, 100.000], ["M7", 25.768, 140.000], ["M7", 25.768, 180.000], ["M7", 25.768, 220.000], ["M7", 25.768, 260.000], ["M7", 14.968, 20.000], ["M7", 14.968, 60.000], ["M7", 14.968, 100.000], ["M7", 14.968, 140.000], ["M7", 14.968, 180.000], ["M7", 14.968, 220.000], ["M7", 14.968, 260.000], ["M7", 4.168, 20.000], ["M7", 4.168, 60.000], ["M7", 4.168, 100.000], ["M7", 4.168, 140.000], ["M7", 4.168, 180.000], ["M7", 4.168, 220.000], ["M7", 4.168, 260.000]]
sources.VSS = [["M7", 251.480, 40.000], ["M7", 251.480, 80.000], ["M7", 251.480, 120.000], ["M7", 262.280, 40.000], ["M7", 262.280, 80.000], ["M7", 262.280, 120.000], ["M7", 121.880, 40.000], ["M7", 121.880, 80.000], ["M7", 121.880, 120.000], ["M7", 1.744, 160.000], ["M7", 1.744, 200.000], ["M7", 1.744, 240.000], ["M7", 1.744, 40.000], ["M7", 1.744, 80.000], ["M7", 1.744, 120.000], ["M7", 532.280, 40.000], ["M7", 532.280, 80.000], ["M7", 532.280, 120.000], ["M7", 521.480, 40.000], ["M7", 521.480, 80.000], ["M7", 521.480, 120.000], ["M7", 510.680, 40.000], ["M7", 510.680, 80.000], ["M7", 510.680, 120.000], ["M7", 499.880, 40.000], ["M7", 499.880, 80.000], ["M7", 499.880, 120.000], ["M7", 489.080, 40.000], ["M7", 489.080, 80.000], ["M7", 489.080, 120.000], ["M7", 478.280, 40.000], ["M7", 478.280, 80.000], ["M7", 478.280, 120.000], ["M7", 467.480, 40.000], ["M7", 467.480, 80.000], ["M7", 467.480, 120.000], ["M7", 456.680, 40.000], ["M7", 456.680, 80.000], ["M7", 456.680, 120.000], ["M7", 445.880, 40.000], ["M7", 445.880, 80.000], ["M7", 445.880, 120.000], ["M7", 435.080, 40.000], ["M7", 435.080, 80.000], ["M7", 435.080, 120.000], ["M7", 424.280, 40.000], ["M7", 424.280, 80.000], ["M7", 424.280, 120.000], ["M7", 413.480, 40.000], ["M7", 413.480, 80.000], ["M7", 413.480, 120.000], ["M7", 402.680, 40.000], ["M7", 402.680, 80.000], ["M7", 402.680, 120.000], ["M7", 391.880, 40.000], ["M7", 391.880, 80.000], ["M7", 391.880, 120.000], ["M7", 381.080, 40.000], ["M7", 381.080, 80.000], ["M7", 381.080, 120.000], ["M7", 370.280, 40.000], ["M7", 370.280, 80.000], ["M7", 370.280, 120.000], ["M7", 359.480, 40.000], ["M7", 359.480, 80.000], ["M7", 359.480, 120.000], ["M7", 348.680, 40.000], ["M7", 348.680, 80.000], ["M7", 348.680, 120.000], ["M7", 337.880, 40.000], ["M7", 337.880, 80.000], ["M7", 337.880, 120.000], ["M7", 327.080, 40.000], ["M7", 327.080, 80.000], ["M7", 327.080, 120.000], ["M7", 316.280, 40.000], ["M7", 316.280, 80.000], ["M7", 316.280, 120.000], ["M7", 305.480, 40.000], ["M7", 305.480, 80.000], ["M7", 305.480, 120.000], ["M7", 294.680, 40.000], ["M7", 294.680, 80.000], ["M7", 294.680, 120.000], ["M7", 283.880, 40.000], ["M7", 283.880, 80.000], ["M7", 283.880, 120.000], ["M7", 273.080, 40.000], ["M7", 273.080, 80.000], ["M7", 273.080, 120.000], ["M7", 240.680, 40.000], ["M7", 240.680, 80.000], ["M7", 240.680, 120.000], ["M7", 240.680, 160.000], ["M7", 240.680, 200.000], ["M7", 240.680, 240.000], ["M7", 229.880, 40.000], ["M7", 229.880, 80.000], ["M7", 229.880, 120.000], ["M7", 229.880, 160.000], ["M7", 229.880, 200.000], ["M7", 229.880, 240.000], ["M7", 219.080, 40.000], ["M7", 219.080, 80.000], ["M7", 219.080, 120.000], ["M7", 219.080, 160.000], ["M7", 219.080, 200.000], ["M7", 219.080, 240.000], ["M7", 208.280, 40.000], ["M7", 208.280, 80.000], ["M7", 208.280, 120.000], ["M7", 208.280, 160.000], ["M7", 208.280, 200.000], ["M7", 208.280, 240.000], ["M7", 197.480, 40.000], ["M7", 197.480, 80.000], ["M7", 197.480, 120.000], ["M7", 197.480, 160.000], ["M7", 197.480, 200.000], ["M7", 197.480, 240.000], ["M7", 186.680, 40.000], ["M7", 186.680, 80.000], ["M7", 186.680, 120.000], ["M7", 186.680, 160.000], ["M7", 186.680, 200.000], ["M7", 186.680, 240.000], ["M7", 175.880, 40.000], ["M7", 175.880, 80.000], ["M7", 175.880, 120.000], ["M7", 175.880, 160.000], ["M7", 175.880, 200.000], ["M7", 175.880, 240.000], ["M7", 165.080, 40.000], ["M7", 165.080, 80.000], ["M7", 165.080, 120.000], ["M7", 165.080, 160.000], ["M7", 165.080, 200.000], ["M7", 165.080, 240.000], ["M7", 154.280, 40.000], ["M7", 154.280, 80.000], ["M7", 154.280, 120.000], ["M7", 154.280, 160.000], ["M7", 154.280, 200.000], ["M7", 154.280, 240.000], ["M7", 143.480, 40.000], ["M7", 143.480, 80.000], ["M7", 143.480, 120.000], ["M7", 143.480, 160.000], ["M7", 143.480, 200.000], ["M7", 143.480, 240.000], ["M7", 132.680, 40.000], ["M7", 132.680, 80.000], ["M7", 132.680, 120.000], ["M7", 132.680, 160.000], ["M7", 132.680, 200.000], ["M7", 132.680, 240.000], ["M7", 111.080, 40.000], ["M7", 111.080, 80.000], ["M7", 111.080, 120.000], ["M7", 111.080, 160.000], ["M7", 111.080, 200.000], ["M7", 111.080, 240.000], ["M7", 100.280, 40.000], ["M7", 100.280, 80.000], ["M7", 100.280, 120.000], ["M7", 100.280, 160.000], ["M7", 100.280, 200.000], ["M7", 100.280, 240.000], ["M7", 89.480, 40.000], ["M7", 89.480, 80.000], ["M7", 89.480, 120.000], ["M7", 89.480, 160.000], ["M7", 89.480, 200.000], ["M7", 89.480, 240.000], ["M7", 78.680, 40.000], ["M7", 78.680, 80.000], ["M7", 78.680, 120.000], ["M7", 78.680, 160.000], ["M7", 78.680, 200.000], ["M7", 78.680, 240.000], ["M7", 67.880, 40.000], ["M7", 67.880, 80.000], ["M7", 67.880, 120.000], ["M7", 67.880, 160.000], ["M7", 67.880, 200.000], ["M7", 67.880, 240.000], ["M7", 57.080, 40.000], ["M7", 57.080, 80.000], ["M7", 57.080, 120.000], ["M7", 57.080, 160.000], ["M7", 57.080, 200.000], ["M7", 57.080, 240.000], ["M7", 46.280, 40.000], ["M7", 46.280, 80.000], ["M7", 46.280, 120.000], ["M7", 46.280, 160.000], ["M7", 46.280, 200.000], ["M7", 46.280, 240.000], ["M7", 35.480, 40.000], ["M7", 35.480, 80.000], ["M7", 35.480, 120.000], ["M7", 35.480, 160.000], ["M7", 35.480, 200.000], ["M7", 35.480, 240.000], ["M7", 24.680, 40.000], ["M7", 24.680, 80.000], ["M7", 24.680, 120.000], ["M7", 24.680, 160.000], ["M7", 24.680, 200.000], ["M7", 24.680, 240.000], ["M7", 13.880, 40.000], ["M7", 13.880, 80.000], ["M7", 13.880, 120.000], ["M7", 13.880, 160.000], ["M7", 13.880, 200.000], ["M7", 13.880, 240.000], ["M7", 3.080, 40.000], ["M7", 3.080, 80.000], ["M7", 3.080, 120.000], ["M7", 3.080, 160.000], ["M7", 3.080, 200.000], ["M7", 3.080, 240.000]]
