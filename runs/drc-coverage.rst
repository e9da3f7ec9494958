DRC coverage by further draws of windows
========================================

The sign-off's DRC on ASAP7 runs the flow's KLayout deck on a sample of the die, not on all of it.
The die of 315.36 x 157.68 um holds 512 windows of about 10 um (32 columns by 16 rows), and a run
checks a fifth of them, 103 windows. The whole sign-off run of the layout of b60947e drew one set of
103 (record Whole sign-off runs, fourth run). ``signoff run --seed N`` draws another set, so three more
runs with ``--only drc`` and seeds 1, 2 and 3 were made on the same layout to cover more of the die.

Runs
----

No two DRC runs overlapped. Each ran with ``-j 8`` while other work kept the machine's load average
between 10 and 36::

    signoff run signoff/moraine_mrg.toml --only drc --seed N -j 8 --out build/signoff/drc_seedN

All four runs read the final DEF of b60947e (SHA-256 ``544b7025...``). Seed 3's report names the DEF and GDS
of a newer layout, which replaced the final build at 06:37 while the run was going. The run had copied
the old layout and cut its window clips from it by 06:16, so its result is that of the old layout, but
its report holds the hashes of the files as they stood when it ended.

``make drc-seeds`` runs the seeds one after another and then counts the windows of all the runs.
``scripts/drc_coverage.py`` places each window that a run drew by its GDS clip in the run folder
(``drc/window*.gds``), from the layers that fit a window with its margin, and checks that the clips give
as many distinct windows as the run's note states, and that every report names the same layout. It was
seen to fail on a copy of seed 1's folder with one clip removed (``reports (103, 512) windows, the clips
give 102 in 102 places``), on a folder without a DRC check and on a missing folder. On the four runs
here it fails as well, because of seed 3's report::

    drc coverage: the runs name different layouts in their reports: build/signoff/whole3 544b7025be3c,
    build/signoff/drc_seed1 544b7025be3c, build/signoff/drc_seed2 544b7025be3c, build/signoff/drc_seed3
    86410e7c8dba

As a cross-check, 99.4% of the markers of each of the first three runs lie in a window that the script
gives for that run, and the rest lie within the clip margin of one.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 10 10 12 20 14

   * - Draw
     - Windows
     - New
     - Union
     - Result
     - Markers judged
     - Stock markers
     - Time
   * - default
     - 103
     - 103
     - 103
     - pass
     - 0
     - 47,001 in 14 rules
     - part of a 79 min run
   * - seed 1
     - 103
     - 69
     - 172
     - pass
     - 0
     - 48,916 in 16 rules
     - 32.5 min
   * - seed 2
     - 103
     - 44
     - 216
     - pass
     - 0
     - 47,166 in 13 rules
     - 48.2 min
   * - seed 3
     - 103
     - 32
     - 248
     - pass
     - 0
     - 46,862 in 16 rules
     - 37.7 min

Stock markers lie in rules that the kit's own blocks break too, which the sign-off counts but does not
judge. No run found a marker in any other rule. A run's peak memory was about 6.4 GB (2.9 GB for the
sign-off process and 0.4 GB for each of eight KLayout sessions, read with ``ps``), and the time of each
run follows the load of the other work more than its draw.

Coverage
--------

Together the four draws cover 248 of the 512 windows (48.4%), and 240 of the 395 windows that hold a
placed cell other than fill, taps and row ends (60.8%). The draw is not uniform. It favours the windows
of dense logic on the left and in the middle of the die, so each seed repeats more of the earlier
windows than the last (69, 44 and 32 new windows of 103). The memories on the right and the rows along
the south edge are seldom drawn. The union, north up, one character per window (``#`` drawn)::

    ...#...####.#.########..........
    ..###.####.###.########.##......
    ....################.###.##.#...
    ..#.##########.###.######...#...
    .###############.#.#####.#..#...
    #############################...
    ################.#######....#...
    ...########.#.#..#..####...##...
    ....#.#######.#..#..#....#..#...
    .#.#.#####..#.##.##.#..#.#..#...
    ..#...#######.##.##.#..######...
    ...#####.####....##...#..#..#...
    ......#...###..#.#.......##.....
    .#.............#..#....#........
    .#....................#.......#.
    ...........................#....

Windows drawn, numbered row x 32 + column from the south-west corner::

    default:
        82 102 106 107 135 139 145 150 156 168 178 180 184 185 187 195 200 201 204 215 230 231 232
        233 236 249 252 264 265 266 273 276 277 278 283 290 293 295 301 306 307 308 321 322 324 325
        328 329 330 332 336 338 339 340 342 343 345 353 359 360 362 364 369 371 373 374 375 380 386
        388 391 392 393 400 401 403 404 406 412 420 421 424 425 426 428 452 456 460 463 465 466 467
        468 469 470 488 489 494 496 498 499 500 501
    seed 1:
        54 111 113 132 134 138 139 145 153 162 169 170 171 172 177 180 183 187 195 197 207 210 220
        231 232 234 235 238 244 249 279 284 288 289 293 294 295 297 298 300 303 305 307 309 310 311
        316 320 322 323 325 326 329 330 331 332 333 335 337 340 342 344 345 346 358 359 360 361 362
        363 364 365 369 372 386 388 390 392 395 397 399 403 404 405 406 407 408 412 428 430 431 432
        433 434 435 437 454 456 457 459 472 487 496
    seed 2:
        27 65 87 106 107 121 122 131 134 137 138 140 145 153 166 167 172 174 175 180 183 186 188 193
        195 198 204 207 215 259 261 265 278 290 291 292 293 296 298 301 302 307 308 321 325 329 330
        332 333 342 343 346 347 348 353 354 355 356 357 361 363 366 373 374 380 386 388 389 390 396
        397 399 400 401 403 404 405 422 423 426 428 430 432 434 438 441 442 444 451 454 460 464 466
        468 469 473 483 489 492 494 495 497 501
    seed 3:
        33 62 79 107 108 111 133 138 139 146 166 168 171 175 180 188 195 199 206 209 210 212 217 220
        228 233 234 236 241 260 261 262 263 265 268 270 290 293 295 296 297 299 301 302 303 307 309
        311 322 325 326 327 328 329 334 336 337 338 340 341 342 345 354 357 358 361 362 363 364 365
        367 371 377 390 392 394 396 400 423 426 427 429 432 433 434 438 439 441 444 450 451 455 456
        461 463 464 466 473 489 490 494 497 500

Release layout
--------------

On the release layout of ``f3a9066`` ten further draws were made after its whole sign-off run, on
the build of that run. Seeds 1 and 2 ran side by side at ``-j 7`` each. Seeds 3 to 8 then ran one
after another at ``-j 7`` beside the release-bar run, and seeds 9 and 10 at ``-j 6`` beside them::

    signoff run signoff/moraine_mrg.toml --only drc --seed N -j 7 --out build/signoff/drc_seedN

Every draw passed with no marker judged. ``make drc-seeds`` repeats the ten seeds one after another
and counts the union with the whole run's draw.

.. list-table::
   :header-rows: 1
   :widths: 14 10 8 10 10 12 16 20

   * - Draw
     - Windows
     - New
     - Union
     - Result
     - Markers judged
     - Stock markers
     - Time
   * - default
     - 103
     - 103
     - 103
     - pass
     - 0
     - 49,657
     - part of the 1 h 48 min run
   * - seed 1
     - 103
     - 72
     - 175
     - pass
     - 0
     - 51,518
     - 24 min
   * - seed 2
     - 103
     - 44
     - 219
     - pass
     - 0
     - 50,382
     - 25 min
   * - seed 3
     - 103
     - 39
     - 258
     - pass
     - 0
     - 51,232
     - 31.4 min
   * - seed 4
     - 103
     - 23
     - 281
     - pass
     - 0
     - 51,421
     - 29.4 min
   * - seed 5
     - 103
     - 15
     - 296
     - pass
     - 0
     - 49,018
     - 24.6 min
   * - seed 6
     - 103
     - 10
     - 306
     - pass
     - 0
     - 50,508
     - 25.1 min
   * - seed 7
     - 103
     - 8
     - 314
     - pass
     - 0
     - 49,723
     - 22.6 min
   * - seed 8
     - 103
     - 10
     - 324
     - pass
     - 0
     - 51,096
     - 28.7 min
   * - seed 9
     - 103
     - 4
     - 328
     - pass
     - 0
     - 51,314
     - 28.9 min
   * - seed 10
     - 103
     - 6
     - 334
     - pass
     - 0
     - 48,243
     - 29.0 min

The union of the eleven draws (``scripts/drc_coverage.py`` over the eleven run folders, with the
final DEF)::

    union: 334 of 512 windows (65.2%)
    windows with cells: 404, of which drawn 320 (79.2%)

    ..#.###################..#......
    ..########################..#...
    .#######################.##.#...
    ##########################..#..#
    .#######################.#..#.##
    ###############################.
    ########################....#.#.
    ...#############.##.####.#.##...
    ...##########....#.##.#..#.##...
    .############..#.##.#..###..#.#.
    ###..########.##.##.#.########..
    ..###########.##.##.#.#..#.##..#
    ...##########..#.##.#.##.##....#
    .#...#...####.##.###...#.#...#..
    .#..#.....##..##.#..............
    ...#...#..............#....#...#

The release-bar run drew the same 103 windows as the whole run (``drc_coverage.py`` counts no new
window in it). Each later seed added fewer new windows (72 for seed 1, 4 to 10 for seeds 6 to 10),
because the draw favours the windows of dense logic. The windows over the memories on the east side
and the rows along the south edge are still reached seldom.

Open
----

178 of the release layout's 512 windows, 84 of them with cells, have not been drawn by any run, so
about a third of the die has no DRC result. The sign-off's draw reaches them too slowly for more seeds
to close the gap in a reasonable time, and the project runs no DRC of its own beside the sign-off's.

Earlier layouts
---------------

Half of the die, and two fifths of the windows that hold cells, have not been checked by any draw. More
seeds add fewer new windows each, and the windows over the memories and along the south edge are
reached slowly.

The runs were made on the layout of b60947e, and the final build now holds a newer layout (102,978 cells
against 91,513, DEF ``86410e7c...``). Seeds 1 and 2 were run on it as well
(``build/signoff/drc_seed1_new`` and ``drc_seed2_new``, 24 and 26 minutes). Both passed with no marker
judged, and with 51,750 and 51,652 stock markers in 15 rules. Of their 103 windows each, 87 and 89 are
those that the same seed drew on the layout of b60947e, so the draw follows the layout in part and the
union above holds for the layout of b60947e only. On the newer layout the two seeds cover 174 windows
(34.0%) without the default draw, which needs a whole sign-off run of that layout. ``make drc-seeds``
repeats seeds 1 to 3 on the final build and counts the union again with the default draw of the whole
sign-off run, which has to come from the same layout.
