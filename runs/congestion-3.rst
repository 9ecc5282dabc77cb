congestion-3: release 2.1's global-route overflow against the spare islands
===========================================================================

Release 2.1's global routing ended 427 tracks over the adjusted capacity after the repair on its routes (release 2.0: 165; grade-4: 181), inside the share of each layer held back for the detailed router, which ended with 0 violations. ``make grade-trace`` (``flow/trace/congestion.py``) read grade-5's congestion report against the islands in its final DEF and the nets of its final netlist:

::

    OVERFLOW 427 tracks on 407 edges: horizontal 392, vertical 35
    SQUARES (20 um, lower-left corner): (200, 60) 97, (200, 40) 61, (200, 80) 37, (140, 60) 32, (120, 60) 28, (160, 0) 23, (180, 60) 13, (180, 100) 13
    NEAR ISLAND within 1 um: 3 tracks (0.7%), standard cells there 7.5%
    NEAR ISLAND within 2 um: 43 tracks (10.1%), standard cells there 16.6%
    NEAR ISLAND within 3 um: 100 tracks (23.4%), standard cells there 27.9%
    SPARE NETS 22 of 4946 nets listed on overflowing edges touch a spare cell; edges with one carry 24 tracks; 142 islands, 846 spare nets

What it shows
-------------

- The overflow is not at the islands: the share of it within 1 to 3 um of an island is below the share of standard cells there, and the spare cells' own nets (tie-low, scan, scan enable and clock) are 22 of the 4,946 nets that the report lists on overflowing edges.
- Almost half of it (195 tracks) lies in the three squares from x = 200 to 220 um and y = 40 to 100 um: the horizontal tracks between the east half of limb 5's register file (x = 204.8 to 213.1 um) and the west edge of the constant memories (x = 214.7 um), and the rows south of them. The nets there are the lanes', the add/subtract units', the register file's and the unloader's, the same mix as the east funnel that congestion-1 found at the limb-4 channel.

What it does not show
---------------------

Why the overflow rose from 181 tracks (grade-4) to 427 between two layouts that differ only in where the spare flops' scan enables attach was not found: grade-4's congestion report was no longer on the machine. The spare islands add 530 um2 of cells (2.2% of the standard-cell area), which pushes the placement elsewhere, and the moved scan enables add wire in the rows; neither was measured on its own. The overflow stays in the open list.
