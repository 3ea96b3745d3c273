Runs
====

One row per run that reached a stage worth recording. Slack is at the slow corner (SS, 0.63 V,
100 C) in the func mode unless the row says otherwise; hold is at the fast corner. Overflow is the
global router's or the placer's estimate, DRC the router's count. Area is the standard-cell area
without macros. Each row names its commit and, where one exists, its record in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - entries-16/20/24/32
     - slice
     - 8f47ffc
     - synthesis
     - see record
     - 
     - 
     - 
     - 
     - 
     - entries.rst
